# Packet engine tests through the Ethernet core
import numpy as np

import harness
from harness import Scenario, check, host_header, request, responses
from model import packet

ANTENNAS = 8
MASK48 = (1 << 48) - 1
COUNTERS = [("DUMPS_RECEIVED", 0x20), ("DUMPS_DROPPED", 0x28), ("DUPLICATES", 0x2C), ("FCS_ERRORS", 0x30),
            ("PACKETS_DROPPED", 0x34)]
EVERY_COUNTER = COUNTERS + [("PACKETS", 0x38), ("STATUS_OVERFLOWS", 0x4C)]
CORE_DROP_SEQ = 9000


class Dump:
    def __init__(self, seq, timestamp, seed, antennas=ANTENNAS):
        generator = np.random.default_rng(seed)
        baselines = antennas * (antennas - 1) // 2
        self.seq = seq
        self.timestamp = timestamp
        self.p, self.q = packet.baseline_pairs(antennas)
        self.samples = generator.integers(-32767, 32768, size=(baselines, 32, 4)).astype(np.int64)
        self.packets = packet.dump_packets(seq, timestamp, antennas, self.samples)

    def with_antennas(self, index, antennas):
        first = index * 5
        chunk = self.samples[first:first + 5]
        return packet.correlator_packet(self.seq, self.timestamp, index, len(self.packets), first, antennas, chunk)

    def items(self, index):
        result = []
        for b in range(index * 5, min(index * 5 + 5, len(self.p))):
            for channel in range(32):
                parts = [int(v) & 0xFFFF for v in self.samples[b, channel]]
                word = (int(self.p[b]) << 79) | (int(self.q[b]) << 70) | (channel << 65)
                word |= (parts[0] << 48) | (parts[1] << 32) | (parts[2] << 16) | parts[3]
                result.append((0, word))
        return result

    def start(self, bank=0):
        return (1, (bank << 80) | ((self.timestamp & MASK48) << 32) | self.seq)

    def complete(self):
        return (2, self.seq)

    def abort(self, reason):
        return (3, (reason << 32) | self.seq)


def same_item(got, want):
    if got[0] != want[0]:
        return False
    if want[0] == 0:
        return got[1] == want[1]
    if want[0] == 1:
        return got[1] & ((1 << 81) - 1) == want[1]
    if want[0] == 2:
        return got[1] & 0xFFFFFFFF == want[1]
    return got[1] & ((1 << 40) - 1) == want[1]


def describe(item):
    kind, data = item
    if kind == 0:
        return "sample p %d q %d chan %d data %012x" % (data >> 79, (data >> 70) & 511, (data >> 65) & 31,
                                                        data & ((1 << 64) - 1))
    names = {1: "start", 2: "complete", 3: "abort"}
    text = "%s seq %d" % (names[kind], data & 0xFFFFFFFF)
    if kind == 3:
        text += " reason %d" % ((data >> 32) & 255)
    if kind == 1:
        text += " timestamp %d bank %d" % ((data >> 32) & MASK48, (data >> 80) & 1)
    return text


def compare_stream(got, want, name):
    if harness.CORRUPT and len(want) > 3:
        want = list(want)
        want[2] = (want[2][0], want[2][1] ^ 1)
    for n, (g, w) in enumerate(zip(got, want)):
        if not same_item(g, w):
            return check(False, name, "item %d is %s, expected %s" % (n, describe(g), describe(w)))
    if len(got) != len(want):
        extra = got[len(want)] if len(got) > len(want) else want[len(got)]
        return check(False, name, "%d items, expected %d (first difference: %s %s)" % (
            len(got), len(want), "extra" if len(got) > len(want) else "missing", describe(extra)))
    return check(True, name)


def setup(scenario, stall=30, settle=20000, antennas=ANTENNAS):
    scenario.host(request(1, [("w", 0x00C, antennas), ("w", 0x004, 1)]))
    scenario.command("wait %d" % settle)
    scenario.command("stall %d 0" % stall)


def read_counters(scenario):
    scenario.command("quiet 2000")
    scenario.host(request(99, [("r", address) for _, address in COUNTERS]))
    scenario.command("quiet 3000")


def read_every_counter(scenario):
    scenario.command("quiet 2000")
    scenario.host(request(98, [("r", address) for _, address in EVERY_COUNTER]))
    scenario.command("quiet 3000")


def every_counter(scenario):
    """Counter values by name, None where the read was not answered done."""
    for response in responses(scenario):
        if response["tag"] == 98:
            return {name: (op[3] if op[1] == 0 else None) for (name, _), op in zip(EVERY_COUNTER, response["ops"])}
    return {}


def counters(scenario):
    for response in responses(scenario):
        if response["tag"] == 99:
            return {name: op[3] for (name, _), op in zip(COUNTERS, response["ops"])}
    return {}


def status_frames(scenario):
    result = []
    for item in scenario.tx_frames():
        if item["frame"][14] == packet.FRAME_STATUS:
            header = host_header(item["frame"])
            result.append((header["seq"], header["timestamp"], header["byte16"], item["wire"]))
    return result


def check_counters(scenario, expected, name):
    got = counters(scenario)
    wrong = ["%s %s (expected %d)" % (key, got.get(key), value) for key, value in expected.items()
             if got.get(key) != value]
    return check(not wrong, name, ", ".join(wrong))


def full_dump(vvp):
    print("  full-order dump, N = 8, all six packets, then a second dump, sample stream stalled 30 %", flush=True)
    scenario = Scenario("engine_full")
    setup(scenario)
    first = Dump(100, 125_000_000, 1)
    second = Dump(101, 250_000_000, 2)
    for frame in first.packets + second.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    want = [first.start()]
    for index in range(len(first.packets)):
        want += first.items(index)
    want += [first.complete(), second.start()]
    for index in range(len(second.packets)):
        want += second.items(index)
    want.append(second.complete())
    compare_stream(scenario.samples(), want, "stream: start, every (p,q) and channel in order, complete")
    check(not status_frames(scenario), "no status frame for complete dumps")
    check_counters(scenario, dict(DUMPS_RECEIVED=2, DUMPS_DROPPED=0, DUPLICATES=0, PACKETS_DROPPED=0),
                   "counters after two complete dumps")


def first_dump_after_reset(vvp):
    print("  first dump right after the sys reset, packets sent as soon as RUN is set", flush=True)
    scenario = Scenario("engine_after_reset")
    setup(scenario, stall=0, settle=1000)
    dump = Dump(150, 125_000_000, 15)
    for frame in dump.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    want = [dump.start()]
    for index in range(len(dump.packets)):
        want += dump.items(index)
    want.append(dump.complete())
    compare_stream(scenario.samples(), want, "stream: every packet of the first dump after reset")
    check_counters(scenario, dict(PACKETS_DROPPED=0), "no packet dropped after the reset")


def duplicate_and_loss(vvp):
    print("  review R5: packet 1 twice and packet 4 lost, then the next dump", flush=True)
    scenario = Scenario("engine_duplicate_loss")
    setup(scenario)
    first = Dump(200, 0x0123_4567_89AB_CDEF, 3)
    second = Dump(201, 0x0123_4567_9000_0000, 4)
    sent = [0, 1, 1, 2, 3, 5]
    for index in sent:
        scenario.corr(first.packets[index])
    scenario.command("quiet 500")
    scenario.command("mark 1")
    for frame in second.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    want = [first.start()]
    for index in [0, 1, 2, 3, 5]:
        want += first.items(index)
    want += [first.abort(1), second.start()]
    for index in range(len(second.packets)):
        want += second.items(index)
    want.append(second.complete())
    compare_stream(scenario.samples(), want,
                   "stream: no complete for the dump, abort reason 1 at the next dump start, next dump complete")
    status = status_frames(scenario)
    check([(s[0], s[2]) for s in status] == [(200, 1)], "one status frame, seq 200, reason 1", str(status))
    check(bool(status) and status[0][1] == first.timestamp,
          "status frame carries the correlator's 8-byte timestamp",
          "timestamp 0x%x, correlator sent 0x%x" % (status[0][1] if status else -1, first.timestamp))
    check_counters(scenario, dict(DUMPS_RECEIVED=2, DUMPS_DROPPED=1, DUPLICATES=1, PACKETS_DROPPED=0),
                   "counters: two dumps received, one dropped, one duplicate")


def duplicate_alone(vvp):
    print("  review R5: packet 2 twice, nothing lost", flush=True)
    scenario = Scenario("engine_duplicate")
    setup(scenario)
    dump = Dump(300, 375_000_000, 5)
    for index in [0, 1, 2, 2, 3, 4, 5]:
        scenario.corr(dump.packets[index])
    read_counters(scenario)
    scenario.run(vvp)
    want = [dump.start()]
    for index in range(6):
        want += dump.items(index)
    want.append(dump.complete())
    compare_stream(scenario.samples(), want, "stream: duplicate dropped, complete after the last packet")
    check(not status_frames(scenario), "no status frame")
    check_counters(scenario, dict(DUMPS_RECEIVED=1, DUMPS_DROPPED=0, DUPLICATES=1, PACKETS_DROPPED=0),
                   "counters: one duplicate, nothing dropped")


def antenna_count(vvp):
    print("  packet with the wrong antenna count, in the middle of a dump and as a dump's first packet", flush=True)
    scenario = Scenario("engine_antennas")
    setup(scenario)
    middle = Dump(400, 500_000_000, 6)
    following = Dump(401, 625_000_000, 7)
    first_bad = Dump(402, 750_000_000, 8)
    last = Dump(403, 875_000_000, 9)
    for index in [0, 1]:
        scenario.corr(middle.packets[index])
    scenario.corr(middle.with_antennas(2, 9))
    for index in [3, 4, 5]:
        scenario.corr(middle.packets[index])
    scenario.command("quiet 500")
    for frame in following.packets:
        scenario.corr(frame)
    scenario.command("quiet 500")
    scenario.command("mark 2")
    scenario.corr(first_bad.with_antennas(0, 7))
    for index in range(1, 6):
        scenario.corr(first_bad.packets[index])
    scenario.command("quiet 500")
    for frame in last.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    got = scenario.samples()

    # Mid-dump case
    want = [middle.start()] + middle.items(0) + middle.items(1) + [middle.abort(3), following.start()]
    for index in range(6):
        want += following.items(index)
    want.append(following.complete())
    compare_stream(got[:len(want)], want,
                   "mid-dump: abort reason 3 at the bad packet, rest dropped, next dump complete")

    # First-packet case
    rest = got[len(want):]
    aborts = [describe(item) for item in rest if item[0] == 3]
    check(aborts == [describe(first_bad.abort(3))],
          "first packet bad: its dump is dropped with reason 3", "aborts seen: %s" % (aborts or "none"))
    status = [(s[0], s[2]) for s in status_frames(scenario)]
    check(status == [(400, 3), (402, 3)], "status frames (400, 3) and (402, 3)", str(status))
    check(any(same_item(item, last.complete()) for item in rest), "dump after them completes")


def link_loss(vvp):
    print("  correlator link lost in the middle of a dump, then the next dump with no reset", flush=True)
    scenario = Scenario("engine_link")
    setup(scenario)
    broken = Dump(500, 1_000_000_000, 10)
    after = Dump(501, 1_125_000_000, 11)
    for index in [0, 1, 2]:
        scenario.corr(broken.packets[index])
    scenario.command("link 0")
    scenario.command("wait 20000")
    scenario.command("mark 3")
    scenario.command("link 1")
    scenario.command("wait 400")
    for index in [3, 4, 5]:
        scenario.corr(broken.packets[index])
    for frame in after.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    want = [broken.start()] + broken.items(0) + broken.items(1) + broken.items(2) + [broken.abort(2)]
    want += [after.start()]
    for index in range(6):
        want += after.items(index)
    want.append(after.complete())
    compare_stream(scenario.samples(), want,
                   "stream: abort reason 2 on link loss, late packets of the dump dropped, next dump complete")
    status = [(s[0], s[2]) for s in status_frames(scenario)]
    check(status == [(500, 2)], "one status frame, seq 500, reason 2", str(status))
    check_counters(scenario, dict(DUMPS_DROPPED=1, PACKETS_DROPPED=3),
                   "counters: one dump dropped, three late packets dropped")

    # Abort must come while the link is down, not with the next packet
    marks = [n for n, f in enumerate(scenario.log) if f[0] == "MARK"]
    aborts = [n for n, f in enumerate(scenario.log) if f[0] == "SMP" and f[1] == "3"]
    check(bool(aborts) and bool(marks) and aborts[0] < marks[0], "abort emitted while the link is down")


def older_dump(vvp):
    print("  packet of an older dump after a new one started, and sequence numbers across the wrap", flush=True)
    scenario = Scenario("engine_older")
    setup(scenario)
    old = Dump(0xFFFFFFFE, 1_250_000_000, 12)
    new = Dump(0xFFFFFFFF, 1_375_000_000, 13)
    wrapped = Dump(0, 1_500_000_000, 14)
    for index in [0, 1, 2, 3]:
        scenario.corr(old.packets[index])
    scenario.corr(new.packets[0])
    scenario.corr(old.packets[4])
    scenario.corr(old.packets[5])
    for index in range(1, 6):
        scenario.corr(new.packets[index])
    for frame in wrapped.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    want = [old.start()]
    for index in range(4):
        want += old.items(index)
    want += [old.abort(1), new.start()]
    for index in range(6):
        want += new.items(index)
    want += [new.complete(), wrapped.start()]
    for index in range(6):
        want += wrapped.items(index)
    want.append(wrapped.complete())
    compare_stream(scenario.samples(), want,
                   "stream: older packets dropped, new dump complete, seq 0 after 0xFFFFFFFF is newer")
    check_counters(scenario, dict(PACKETS_DROPPED=2, DUMPS_DROPPED=1), "counters: two older packets dropped")


def receive_reset(vvp):
    print("  correlator receive reset while a checked packet is being read, then the rest of the dump", flush=True)
    scenario = Scenario("engine_rx_reset")
    setup(scenario)
    dump = Dump(550, 1_500_000_000, 18)
    after = Dump(551, 1_625_000_000, 19)
    scenario.command("stall 100 0")
    for index in [0, 1]:
        scenario.corr(dump.packets[index])
    scenario.command("wait 200")
    scenario.command("reset corr_rx 4")
    scenario.command("wait 200")
    scenario.command("stall 0 0")
    for index in [2, 3, 4, 5]:
        scenario.corr(dump.packets[index])
    scenario.command("quiet 500")
    for frame in after.packets:
        scenario.corr(frame)
    read_counters(scenario)
    scenario.run(vvp)
    got = scenario.samples()
    # Checked frames survive a receive reset, so no packet of this dump is lost
    aborts = [describe(item) for item in got if item[0] == 3]
    check(aborts == [], "the dump goes on with no abort", "aborts seen: %s" % (aborts or "none"))
    check(any(same_item(item, dump.complete()) for item in got), "the dump completes")
    check(any(same_item(item, after.complete()) for item in got), "next dump completes")
    status = [(s[0], s[2]) for s in status_frames(scenario)]
    check(status == [], "no status frame", str(status))


def run_stopped(vvp):
    print("  RUN written to 0 in the middle of a dump", flush=True)
    scenario = Scenario("engine_run_stop")
    setup(scenario)
    dump = Dump(600, 1_625_000_000, 16)
    for index in [0, 1, 2]:
        scenario.corr(dump.packets[index])
    scenario.command("quiet 200")
    scenario.host(request(2, [("w", 0x004, 0)]))
    scenario.command("quiet 2000")
    scenario.corr(dump.packets[3])
    read_counters(scenario)
    scenario.run(vvp)
    want = [dump.start()] + dump.items(0) + dump.items(1) + dump.items(2) + [dump.abort(1)]
    compare_stream(scenario.samples(), want, "stream: dump being staged dropped at once with reason 1")
    status = [(s[0], s[2]) for s in status_frames(scenario)]
    check(status == [(600, 1)], "one status frame, seq 600, reason 1", str(status))
    check_counters(scenario, dict(PACKETS_DROPPED=1), "packet after RUN = 0 dropped and counted")


def sys_reset_in_dump(vvp):
    print("  sys reset while a dump is being staged", flush=True)
    scenario = Scenario("engine_sys_reset")
    setup(scenario)
    dump = Dump(650, 1_750_000_000, 17)
    for index in [0, 1, 2]:
        scenario.corr(dump.packets[index])
    scenario.command("quiet 200")
    scenario.command("reset sys 8")
    scenario.command("quiet 3000")
    scenario.run(vvp)
    status = [(s[0], s[2]) for s in status_frames(scenario)]
    check(status == [(650, 4)], "status frame with reason 4 for the dump in flight once the reset ends",
          str(status))


def timed_samples(scenario):
    return [(int(f[1]), int(f[2], 16), int(f[3])) for f in scenario.log if f[0] == "SMP" and len(f) > 3]


def log_times(scenario, kind, value):
    return [int(f[2]) for f in scenario.log if f[0] == kind and f[1] == str(value)]


def link_lost_at_frame_start(vvp):
    print("  link lost while the engine is held in a packet, the next dump's first packet waiting behind it",
          flush=True)
    scenario = Scenario("engine_link_frame_start")
    setup(scenario)
    open_dump = Dump(700, 1_875_000_000, 20)
    next_dump = Dump(701, 2_000_000_000, 21)
    for index in [0, 1]:
        scenario.corr(open_dump.packets[index])
    scenario.command("quiet 500")

    # Hold the sample stream so that the engine stops in packet 2 and the next dump's first packet waits
    # in the receive FIFO. The link is lost while the engine is held, so the engine meets the lost link
    # at offset zero in the very cycle in which the waiting frame is offered.
    scenario.command("stall 100 0")
    scenario.corr(open_dump.packets[2])
    scenario.corr(next_dump.packets[0])
    scenario.command("link 0")
    scenario.command("wait 3000")
    scenario.command("mark 7")
    scenario.command("stall 0 0")
    scenario.command("wait 3000")
    scenario.command("link 1")
    scenario.command("wait 400")
    for frame in next_dump.packets[1:]:
        scenario.corr(frame)
    read_every_counter(scenario)
    scenario.run(vvp)

    # Check the corner was reached
    down = log_times(scenario, "LINK", 0)
    release = log_times(scenario, "MARK", 7)
    held = [item for item in timed_samples(scenario) if release and item[2] < release[0]]
    reached = bool(down) and bool(release) and down[0] < release[0] and len(held) < 2 * 160 + 2
    check(reached, "link seen down while the engine was held in packet 2",
          "link down at %s ns, release at %s ns, %d beats before the release" % (down, release, len(held)))

    # Compare the stream, allowing any part of packet 2 before the abort
    got = scenario.samples()
    head = [open_dump.start()] + open_dump.items(0) + open_dump.items(1)
    tail = [open_dump.abort(2), next_dump.start()]
    for index in range(6):
        tail += next_dump.items(index)
    tail.append(next_dump.complete())
    aborts = [n for n, item in enumerate(got) if item[0] == 3]
    middle = got[len(head):aborts[0]] if aborts else []
    cut = len(middle) < len(open_dump.items(2))
    compare_stream(got[:len(head)] + got[aborts[0]:] if aborts else got, head + tail,
                   "stream: abort reason 2, then the waiting packet starts the next dump, which completes")
    check(all(same_item(g, w) for g, w in zip(middle, open_dump.items(2))),
          "samples of packet 2 before the abort are in order", "%d samples" % len(middle))

    # Check the counters
    got_counters = every_counter(scenario)
    allowed = 1 if cut else 0
    dropped = got_counters.get("PACKETS_DROPPED")
    check(dropped is not None and dropped <= allowed,
          "PACKETS_DROPPED %s, the waiting packet is not dropped" % ("at most 1, packet 2 was cut" if cut else "0"),
          "PACKETS_DROPPED %s" % dropped)
    wrong = ["%s %s (expected %d)" % (key, got_counters.get(key), value)
             for key, value in dict(DUMPS_RECEIVED=2, DUMPS_DROPPED=1, DUPLICATES=0, FCS_ERRORS=0).items()
             if got_counters.get(key) != value]
    check(not wrong, "counters: two dumps received, one dropped", ", ".join(wrong))
    status = [(s[0], s[2]) for s in status_frames(scenario)]
    check(status == [(700, 2)], "one status frame, seq 700, reason 2", str(status))


def new_dump_every_packet(vvp, name, antennas, index, count, images, core_drops, strict):
    """A train of packets that each start a new dump, images and core drops meanwhile, then one whole dump."""
    scenario = Scenario(name)
    setup(scenario, stall=0, antennas=antennas)
    train = [Dump(2000 + n, 2_000_000_000 + 125_000 * n, 100 + n, antennas) for n in range(count)]
    last = Dump(2000 + count, 2_000_000_000 + 125_000 * count, 99, antennas)
    packets = len(last.packets)
    print("  %d packets of %d bytes back to back, each starting a new dump, %d image%s leaving, %d core drops, "
          "then a whole dump" % (count, len(train[0].packets[index]), images, "s" if images > 1 else "", core_drops),
          flush=True)

    # Start images so the status frames share the host port with image frames
    for image in range(images):
        scenario.command("image %d 4096 %d 0 0 0" % (3 + image, image))
    scenario.command("mark 8")
    if core_drops:
        scenario.command("dropburst %d %d 4096 9" % (core_drops, CORE_DROP_SEQ))
    for dump in train:
        scenario.corr(dump.packets[index])
    scenario.command("mark 9")

    # Let the receive FIFO drain before the last dump, which must then be taken whole
    scenario.command("wait 20000")
    for frame in last.packets:
        scenario.corr(frame)
    read_every_counter(scenario)
    scenario.run(vvp)

    got = every_counter(scenario)
    unread = [key for key, _ in EVERY_COUNTER if got.get(key) is None]
    check(not unread, "every counter read back with status done", "not read: %s" % ", ".join(unread))
    got = {key: got.get(key) or 0 for key, _ in EVERY_COUNTER}
    values = ", ".join("%s %d" % (key, got[key]) for key, _ in EVERY_COUNTER)
    print("    counters: %s" % values, flush=True)

    # Account for every packet and every dump start
    sent = count + packets
    counted = got["PACKETS"] + got["PACKETS_DROPPED"] + got["DUPLICATES"] + got["FCS_ERRORS"]
    if harness.CORRUPT:
        sent += 1
    check(counted == sent, "every packet accepted or counted (%d sent)" % sent,
          "PACKETS + PACKETS_DROPPED + DUPLICATES + FCS_ERRORS = %d" % counted)
    samples = scenario.samples()
    starts = [item[1] & 0xFFFFFFFF for item in samples if item[0] == 1]
    check(len(starts) == got["DUMPS_RECEIVED"], "DUMPS_RECEIVED equals the dump starts on the sample stream",
          "%d starts, DUMPS_RECEIVED %d" % (len(starts), got["DUMPS_RECEIVED"]))
    if strict:
        check(got["DUMPS_RECEIVED"] == count + 1 and got["PACKETS_DROPPED"] == 0,
              "every dump start counted (%d), no packet dropped" % (count + 1),
              "DUMPS_RECEIVED %d, PACKETS_DROPPED %d" % (got["DUMPS_RECEIVED"], got["PACKETS_DROPPED"]))

    # Every dropped dump has its status frame or an overflow count
    frames = status_frames(scenario)
    core = [frame for frame in frames if CORE_DROP_SEQ <= frame[0] < CORE_DROP_SEQ + core_drops]
    frames = [frame for frame in frames if frame not in core]
    check(len(core) + got["STATUS_OVERFLOWS"] >= core_drops and all(frame[2] == 9 for frame in core),
          "core drops: status frames with reason 9 or counted as overflows",
          "%d of %d core drops have a status frame" % (len(core), core_drops))
    sequences = [frame[0] for frame in frames]
    reasons = sorted(set(frame[2] for frame in frames))
    dropped = got["DUMPS_RECEIVED"] - 1 + core_drops
    frames += core
    check(len(frames) + got["STATUS_OVERFLOWS"] == dropped,
          "status frames + STATUS_OVERFLOWS = dumps dropped",
          "%d status frames + %d overflows, %d dumps dropped" % (len(frames), got["STATUS_OVERFLOWS"], dropped))
    check(got["DUMPS_DROPPED"] == len(frames), "DUMPS_DROPPED equals the status frames sent",
          "DUMPS_DROPPED %d, %d status frames" % (got["DUMPS_DROPPED"], len(frames)))
    check(len(set(sequences)) == len(sequences) and set(sequences) <= set(d.seq for d in train) and reasons in ([], [1]),
          "status frames name train dumps once each, reason 1",
          "%d frames, %d distinct, reasons %s" % (len(sequences), len(set(sequences)), reasons))
    train_start, train_end = log_times(scenario, "MARK", 8), log_times(scenario, "MARK", 9)
    during = [item for item in scenario.tx_frames() if item["frame"][14] == packet.FRAME_IMAGE
              and train_start and train_end and train_start[0] <= item["time"] <= train_end[0]]
    print("    %d status frames, %d overflows, %d dump starts, %d image frames during the train of %.0f us" % (
        len(frames), got["STATUS_OVERFLOWS"], got["DUMPS_RECEIVED"], len(during),
        (train_end[0] - train_start[0]) / 1000 if train_start and train_end else -1), flush=True)

    # The dump after the train is taken whole
    want = [last.start()]
    for packet_index in range(packets):
        want += last.items(packet_index)
    want.append(last.complete())
    begin = [n for n, item in enumerate(samples) if same_item(item, last.start())]
    compare_stream(samples[begin[0]:] if begin else [], want, "stream: the dump after the train is whole")
    check(last.seq not in sequences, "no status frame for the dump after the train")


def new_dump_every_full_packet(vvp):
    new_dump_every_packet(vvp, "engine_new_dump_full", 8, 0, 160, 2, 0, True)


def new_dump_every_short_packet(vvp):
    new_dump_every_packet(vvp, "engine_new_dump_short", 7, 4, 300, 1, 24, True)


def run_tests(bench, tests):
    vvp = harness.compile_bench(bench, "tb_eth_core", harness.CORE_SOURCES + ["tests/unit/eth/tb_eth_core.v"])
    for test in tests:
        try:
            test(vvp)
        except RuntimeError as error:
            check(False, test.__name__, str(error))
    return 0


def main():
    return run_tests("eth_core", (full_dump, first_dump_after_reset, duplicate_and_loss, duplicate_alone,
                                  antenna_count, link_loss, older_dump, receive_reset, run_stopped,
                                  sys_reset_in_dump, link_lost_at_frame_start))


def trains():
    return run_tests("eth_core_trains", (new_dump_every_full_packet, new_dump_every_short_packet))


if __name__ == "__main__":
    main()
    trains()
    raise SystemExit(harness.summary())
