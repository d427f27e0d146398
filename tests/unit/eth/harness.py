# Ethernet unit test harness
import os
import struct
import subprocess
import sys
import zlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import packet  # noqa: E402

BUILD = os.environ.get("ETH_UNIT_BUILD_DIR", os.path.join(ROOT, "build", "unit_eth"))
IVERILOG = "/usr/local/bin/iverilog"
VVP = "/usr/local/bin/vvp"

# Every file of the Ethernet and shared cells, the top module picks what it needs
CORE_SOURCES = sorted(os.path.relpath(os.path.join(folder, name), ROOT)
                      for folder in (os.path.join(ROOT, "rtl", "eth"), os.path.join(ROOT, "rtl", "common"))
                      for name in os.listdir(folder) if name.endswith(".v")) + ["tests/sim_lib/ecp5_prims.v"]

CHECKS = {"passed": 0, "failed": 0, "failures": []}

# Set to make every test compare against one wrong expected value, which must fail it
CORRUPT = os.environ.get("UNIT_ETH_CORRUPT") == "1"


def check(ok, name, detail=""):
    CHECKS["passed" if ok else "failed"] += 1
    print("    %s: %s%s" % ("PASS" if ok else "FAIL", name, "" if ok or not detail else "\n      " + detail),
          flush=True)
    if not ok:
        CHECKS["failures"].append(name)
    return ok


def compile_bench(name, top, sources):
    os.makedirs(BUILD, exist_ok=True)
    output = os.path.join(BUILD, name + ".vvp")
    command = [IVERILOG, "-g2012", "-o", output, "-s", top] + [os.path.join(ROOT, s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise RuntimeError("%s does not build" % name)
    return output


class Scenario:
    """One run of the Ethernet core testbench: frames, a script and the parsed log."""

    def __init__(self, name):
        self.name = name
        self.directory = os.path.join(BUILD, name)
        os.makedirs(self.directory, exist_ok=True)
        self.corr_frames = []
        self.host_frames = []
        self.lines = []
        self.log = []

    def corr(self, frame, cut=-1, error_at=-1):
        self.corr_frames.append(frame)
        self.lines.append("corr %d %d %d" % (len(self.corr_frames) - 1, cut, error_at))

    def host(self, frame, cut=-1):
        self.host_frames.append(frame)
        self.lines.append("host %d %d" % (len(self.host_frames) - 1, cut))

    def host_cut_by_reset(self, domain, frame, after_bytes, cycles):
        self.host_frames.append(frame)
        self.lines.append("cutreset %s %d %d %d" % (domain, len(self.host_frames) - 1, after_bytes, cycles))

    def command(self, text):
        self.lines.append(text)

    def run(self, vvp):
        header = []
        corr_hex, host_hex = [], []
        for kind, frames, store in (("corr", self.corr_frames, corr_hex), ("host", self.host_frames, host_hex)):
            for index, frame in enumerate(frames):
                header.append("frame %s %d %d %d" % (kind, index, len(store), len(frame)))
                store.extend("%02x" % byte for byte in frame)
        for path, data in (("corr.hex", corr_hex), ("host.hex", host_hex)):
            with open(os.path.join(self.directory, path), "w") as handle:
                handle.write("\n".join(data or ["00"]) + "\n")
        with open(os.path.join(self.directory, "script.txt"), "w") as handle:
            handle.write("\n".join(header + self.lines) + "\n")
        result = subprocess.run([VVP, "-n", vvp, "+dir=" + self.directory], capture_output=True, text=True,
                                timeout=900)
        if result.returncode != 0 or "FAIL" in result.stdout:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError("simulation of %s did not run" % self.name)
        with open(os.path.join(self.directory, "sim.log")) as handle:
            self.log = [line.split() for line in handle if line.strip()]
        if not self.log or self.log[-1][0] != "END":
            raise RuntimeError("simulation of %s ended early" % self.name)
        return self

    # Parsed views of the log
    def samples(self):
        return [(int(f[1]), int(f[2], 16)) for f in self.log if f[0] == "SMP"]

    def tx_frames(self):
        """Host transmit frames as (time ns, frame without preamble, ok) with the FCS checked here."""
        frames = []
        for f in self.log:
            if f[0] != "TX":
                continue
            raw = bytes.fromhex(f[2])
            preamble_ok = raw[:8] == bytes([0x55] * 7 + [0xD5])
            body = raw[8:]
            fcs_ok = len(body) >= 64 and struct.unpack("<I", body[-4:])[0] == zlib.crc32(body[:-4]) & 0xFFFFFFFF
            frames.append(dict(time=int(f[1]), frame=body[:-4], ok=preamble_ok and fcs_ok, wire=len(body)))
        return frames

    def table_writes(self):
        return [(int(f[1]), int(f[2], 16), int(f[3], 16)) for f in self.log if f[0] == "TBL"]


def host_header(frame):
    kind, version, tag, seq, stamp, byte16, exponent, flags = struct.unpack(">BBHIQBbH", frame[14:34])
    return dict(type=kind, version=version, tag=tag, seq=seq, timestamp=stamp, byte16=byte16,
                exponent=exponent, flags=flags, reserved=frame[34:46], dst=frame[0:6], src=frame[6:12],
                ethertype=struct.unpack(">H", frame[12:14])[0])


def responses(scenario):
    """Register responses as dict(tag, ops=[(op, status, address, data)], frame)."""
    result = []
    for item in scenario.tx_frames():
        frame = item["frame"]
        if len(frame) < 46 or frame[14] != packet.FRAME_REGISTER_RESPONSE:
            continue
        header = host_header(frame)
        ops = []
        for n in range(header["byte16"]):
            word0, word1 = struct.unpack(">II", frame[46 + 8 * n:54 + 8 * n])
            ops.append((word0 >> 30, (word0 >> 28) & 3, word0 & 0xFFFFFF, word1))
        result.append(dict(tag=header["tag"], ops=ops, frame=frame, ok=item["ok"], header=header,
                           time=item["time"]))
    return result


def request(tag, operations):
    """operations: list of ("r", address) or ("w", address, data)."""
    return packet.register_request(tag, [(op[0] == "w", op[1], op[2] if op[0] == "w" else 0)
                                         for op in operations])


def summary():
    print("%d passed, %d failed" % (CHECKS["passed"], CHECKS["failed"]), flush=True)
    return 0 if CHECKS["failed"] == 0 else 1
