// Top-level testbench
#include <cstdio>
#include <cstdlib>
#include <chrono>
#include <cstring>
#include <deque>
#include <climits>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

#include "device_models.h"
#include "rgmii_phy.h"
#include "sdram_model.h"
#include "station.h"
#include "tb_script.h"

struct Options {
    std::string case_dir;
    double max_ms = 200.0;
    double corr_ppm = 60.0;
    double host_ppm = -45.0;
    double dump_gap_us = 50.0;
    double dump_period_ms = 0.0;
    // Reset of one domain alone: RESET register bits, written once this many correlator
    // frames have been sent, and the drop that it must cause
    size_t reset_after_frames = 0;
    double reset_at_ms = 0.0;
    unsigned reset_bits = 0;
    std::vector<std::pair<uint32_t, int>> forced_drops;
    double latency_limit_ms = 250.0;
    double gridding_limit_ms = 0.0;
    Declarations declared;
    double hold_ingest_at_ms = 0.0;
    double hold_ingest_us = 0.0;
    std::string script;
    double until_ms = 0.0;
    // SDRAM read timing: device tAC and tOH at CL3, the round trip from the clock
    // output register through the device to the data input register (4.52 to 5.45 ns
    // with the I/O buffer and trace figures of the interface budget), and the setup
    // and hold that the capture register needs, skew and jitter included
    double sdram_tac_ns = 5.4;
    double sdram_toh_ns = 2.5;
    double sdram_round_trip_ns = 5.0;
    double sdram_setup_ns = 0.68;
    double sdram_hold_ns = 0.59;
    double drop_bound_us = 1.072;
    bool report_rates = false;
};

// One SDRAM with the timing of its read data on DQ. The word for clock edge E is driven
// from (E - 1) + tAC to E + tOH, and it reaches the FPGA one round trip after the FPGA's
// clock pin edge. Between two words the bus carries a corrupted value, so a capture in
// the change window reads wrong data.
struct SdramBus {
    SdramModel device;
    uint8_t last_clock = 0;
    uint8_t last_capture = 0;
    bool in_reset = false;
    bool drive = false;
    bool stable = false;
    uint32_t value = 0;
    uint64_t stable_since = 0;
    uint64_t change_at = 0;
    struct Change { uint64_t at; bool drive; bool stable; uint32_t value; };
    std::deque<Change> changes;
    uint64_t captures = 0, unstable_captures = 0;
    int64_t min_setup = INT64_MAX, min_hold = INT64_MAX;

    explicit SdramBus(const char *name) : device(name) {}
    uint64_t next_event() const { return changes.empty() ? UINT64_MAX : changes.front().at; }
};

struct ExpectedImage {
    int exponent = 0;
    int flags = 0;
    bool received = false;
};

struct ImageBuild {
    std::vector<int16_t> pixels = std::vector<int16_t>(65536, 0);
    std::set<int> frames;
    int exponent = 0;
    int flags = 0;
};

static std::vector<Frame> read_frames(const std::string &path) {
    std::vector<Frame> frames;
    std::ifstream input(path, std::ios::binary);
    if (!input) {
        fprintf(stderr, "tb: cannot open %s\n", path.c_str());
        exit(2);
    }
    while (true) {
        uint8_t length_bytes[4];
        if (!input.read((char *)length_bytes, 4)) break;
        uint32_t length = length_bytes[0] | (length_bytes[1] << 8) | (length_bytes[2] << 16) |
                          ((uint32_t)length_bytes[3] << 24);
        Frame frame(length);
        if (!input.read((char *)frame.data(), length)) {
            fprintf(stderr, "tb: truncated frame file %s\n", path.c_str());
            exit(2);
        }
        frames.push_back(frame);
    }
    return frames;
}

static uint32_t be32(const uint8_t *p) { return ((uint32_t)p[0] << 24) | (p[1] << 16) | (p[2] << 8) | p[3]; }
static uint16_t be16(const uint8_t *p) { return (uint16_t)((p[0] << 8) | p[1]); }
static uint64_t be64(const uint8_t *p) { return ((uint64_t)be32(p) << 32) | be32(p + 4); }

// Set the op code of every op in a register request and write its FCS again
static void set_op_codes(Frame &frame, int code) {
    int count = frame[14 + 16];
    for (int op = 0; op < count; op++) {
        uint8_t &first = frame[14 + 32 + 8 * op];
        first = (uint8_t)((first & 0x3f) | (code << 6));
    }
    frame.resize(frame.size() - 4);
    uint32_t crc = crc32_ethernet(frame.data(), frame.size());
    for (int i = 0; i < 4; i++) frame.push_back((uint8_t)(crc >> (8 * i)));
}

static uint8_t flash_pattern(uint32_t address) { return (uint8_t)(address * 13 + (address >> 8) * 7 + 0x5a); }


int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() {
            if (i + 1 >= argc) {
                fprintf(stderr, "tb: %s needs a value\n", arg.c_str());
                exit(2);
            }
            return std::string(argv[++i]);
        };
        if (arg == "--case") options.case_dir = value();
        else if (arg == "--max-ms") options.max_ms = atof(value().c_str());
        else if (arg == "--until-ms") options.until_ms = atof(value().c_str());
        else if (arg == "--script") options.script = value();
        else if (arg == "--corr-ppm") options.corr_ppm = atof(value().c_str());
        else if (arg == "--host-ppm") options.host_ppm = atof(value().c_str());
        else if (arg == "--dump-gap-us") options.dump_gap_us = atof(value().c_str());
        else if (arg == "--dump-period-ms") options.dump_period_ms = atof(value().c_str());
        else if (arg == "--reset") {
            std::string spec = value();
            size_t colon = spec.find(':');
            if (colon == std::string::npos) {
                fprintf(stderr, "tb: --reset needs FRAMES:BITS\n");
                return 2;
            }
            options.reset_after_frames = strtoul(spec.c_str(), nullptr, 0);
            options.reset_bits = strtoul(spec.c_str() + colon + 1, nullptr, 0);
        } else if (arg == "--reset-at-ms") {
            std::string spec = value();
            size_t colon = spec.find(':');
            if (colon == std::string::npos) {
                fprintf(stderr, "tb: --reset-at-ms needs MS:BITS\n");
                return 2;
            }
            options.reset_at_ms = atof(spec.c_str());
            options.reset_bits = strtoul(spec.c_str() + colon + 1, nullptr, 0);
        } else if (arg == "--expect-drop") {
            std::string spec = value();
            size_t colon = spec.find(':');
            if (colon == std::string::npos) {
                fprintf(stderr, "tb: --expect-drop needs SEQ:REASON\n");
                return 2;
            }
            options.forced_drops.push_back({(uint32_t)strtoul(spec.c_str(), nullptr, 0), atoi(spec.c_str() + colon + 1)});
        }
        else if (arg == "--expect-counter") {
            std::string spec = value();
            size_t equals = spec.find('=');
            if (equals == std::string::npos ||
                !declare_counter(spec.substr(0, equals), spec.substr(equals + 1), options.declared)) {
                fprintf(stderr, "tb: --expect-counter needs NAME=VALUE with a counter name\n");
                return 2;
            }
        } else if (arg == "--expect-open") options.declared.open_dumps.push_back((uint32_t)strtoul(value().c_str(), nullptr, 0));
        else if (arg == "--gridding-limit-ms") options.gridding_limit_ms = atof(value().c_str());
        else if (arg == "--hold-ingest") {
            std::string spec = value();
            size_t colon = spec.find(':');
            if (colon == std::string::npos) {
                fprintf(stderr, "tb: --hold-ingest needs MS:US\n");
                return 2;
            }
            options.hold_ingest_at_ms = atof(spec.c_str());
            options.hold_ingest_us = atof(spec.c_str() + colon + 1);
        }
        else if (arg == "--sdram-round-trip-ns") options.sdram_round_trip_ns = atof(value().c_str());
        else if (arg == "--sdram-tac-ns") options.sdram_tac_ns = atof(value().c_str());
        else if (arg == "--sdram-toh-ns") options.sdram_toh_ns = atof(value().c_str());
        else if (arg == "--drop-bound-us") options.drop_bound_us = atof(value().c_str());
        else if (arg == "--report-rates") options.report_rates = true;
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            fprintf(stderr, "tb: unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (options.case_dir.empty()) {
        fprintf(stderr, "tb: --case DIR is required\n");
        return 2;
    }

    // Load stimulus and expectations
    std::vector<Frame> corr_frames = read_frames(options.case_dir + "/corr_frames.bin");
    std::vector<Frame> host_frames = read_frames(options.case_dir + "/host_frames.bin");
    std::map<std::pair<uint32_t, int>, ExpectedImage> expected;
    std::map<uint32_t, int> expected_drops;
    std::map<uint32_t, uint64_t> timestamps;
    std::set<uint32_t> open_dumps;
    {
        std::ifstream meta(options.case_dir + "/expected/meta.txt");
        if (!meta) {
            fprintf(stderr, "tb: cannot open expected/meta.txt\n");
            return 2;
        }
        std::string line;
        while (std::getline(meta, line)) {
            std::istringstream fields(line);
            std::string kind;
            fields >> kind;
            if (kind == "image") {
                uint32_t seq;
                int channel, exponent, flags;
                fields >> seq >> channel >> exponent >> flags;
                expected[{seq, channel}] = {exponent, flags, false};
            } else if (kind == "drop") {
                uint32_t seq;
                int reason;
                fields >> seq >> reason;
                expected_drops[seq] = reason;
            } else if (kind == "dump") {
                uint32_t seq;
                uint64_t timestamp;
                fields >> seq >> timestamp;
                timestamps[seq] = timestamp;
            } else if (kind == "open") {
                uint32_t seq;
                fields >> seq;
                open_dumps.insert(seq);
            } else if (!kind.empty() && kind[0] != '#') {
                fprintf(stderr, "tb: unparsed meta line: %s\n", line.c_str());
                return 2;
            }
            if (!kind.empty() && kind[0] != '#' && fields.fail()) {
                fprintf(stderr, "tb: short meta line: %s\n", line.c_str());
                return 2;
            }
        }
    }
    std::vector<Step> steps;
    Declarations declared;
    if (!options.script.empty() && !load_script(options.script, steps, declared)) return 2;
    for (auto &entry : options.declared.counters) declared.counters[entry.first] = entry.second;
    declared.overflows_missing |= options.declared.overflows_missing;
    declared.open_dumps.insert(declared.open_dumps.end(), options.declared.open_dumps.begin(),
                               options.declared.open_dumps.end());
    for (uint32_t seq : declared.open_dumps) open_dumps.insert(seq);

    // A dump dropped by a reset may still have sent the images that had started to leave.
    // Each of them must be whole and exact, and the set must not be complete.
    std::map<std::pair<uint32_t, int>, ExpectedImage> optional;
    auto expect_drop = [&](uint32_t seq, int reason) {
        for (int channel = 0; channel < 32; channel++) {
            auto found = expected.find({seq, channel});
            if (found == expected.end()) continue;
            optional[found->first] = found->second;
            expected.erase(found);
        }
        expected_drops[seq] = reason;
    };
    for (auto &drop : options.forced_drops) expect_drop(drop.first, drop.second);
    printf("tb: %zu correlator frames, %zu host frames, %zu images and %zu drops expected, %zu script steps\n",
           corr_frames.size(), host_frames.size(), expected.size(), expected_drops.size(), steps.size());

    // Find the first and last frame of every dump. Frames with a bad FCS, other EtherTypes
    // and packets of an older dump mixed into a later one belong to no dump.
    std::map<uint32_t, size_t> dump_first_index, dump_last_index;
    {
        bool any = false;
        uint32_t latest = 0;
        for (size_t index = 0; index < corr_frames.size(); index++) {
            const Frame &frame = corr_frames[index];
            if (frame.size() < 14 + 32 + 4 || be16(&frame[12]) != 0x88b5) continue;
            uint32_t crc = crc32_ethernet(frame.data(), frame.size() - 4);
            uint32_t fcs = frame[frame.size() - 4] | (frame[frame.size() - 3] << 8) |
                           (frame[frame.size() - 2] << 16) | ((uint32_t)frame[frame.size() - 1] << 24);
            if (crc != fcs) continue;
            uint32_t seq = be32(&frame[14 + 4]);
            if (any && seq != latest && (int32_t)(seq - latest) <= 0) continue;
            if (!any || seq != latest) dump_first_index[seq] = index;
            dump_last_index[seq] = index;
            latest = seq;
            any = true;
        }
    }

    // Build the model
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->timeunit(-12);
    context->timeprecision(-12);
    auto top = std::make_unique<Vtb_top>(context.get());

    RgmiiSource corr_source(8000.0, options.corr_ppm, 20.0, 3.0e9);
    RgmiiSource host_source(8000.0, options.host_ppm, 15.0, 2.3e9);
    RgmiiSink corr_sink, host_sink;
    SdramBus sdram_a("sdram_a"), sdram_b("sdram_b");
    MdioPhy corr_phy("correlator PHY", 1, 0x0022, 0x1620), host_phy("host PHY", 2, 0x0022, 0x1621);
    SpiFlash flash;
    RegisterShadow shadow;
    DropTiming drop_timing;
    drop_timing.bound_us = options.drop_bound_us;
    TrafficRates rates;
    double worst_latency_ms = 0.0;
    auto sdram_bytes = [](const SdramBus &bus) { return (bus.device.reads + bus.device.writes) * 32; };
    flash.fill(0x010000, 0x10000, flash_pattern);
    flash.fill(0x400000, 0x10000, flash_pattern);

    int failures = 0, checks = 0;
    auto fail = [&](const char *format, auto... args) {
        failures++;
        printf("tb: FAIL ");
        printf(format, args...);
        printf("\n");
    };
    uint64_t now = 0;

    // Register requests by tag. The set-up frames keep their own tags from 0.
    std::map<uint16_t, Request> requests;
    uint16_t next_tag = 0x1000;
    size_t setup_responses = 0;
    uint32_t overflows_carried = 0;
    std::vector<uint16_t> flood_tags;
    auto send_request = [&](Request request, bool first) {
        request.sent_at = now;
        if (first) host_source.push_front(request.frame);
        else host_source.push(request.frame);
        requests[request.tag] = request;
    };

    // Frames of a load step go one at a time, each once the one before has its response
    std::deque<Request> load_queue;
    std::set<uint16_t> load_tags;

    // Counters as read at the end
    int counter_status[COUNTERS] = {0};
    uint32_t counter_value[COUNTERS] = {0};
    bool counters_answered = false;

    // Host frame decoding
    std::map<std::pair<uint32_t, int>, ImageBuild> images;
    std::set<std::pair<uint32_t, int>> images_started;
    std::map<uint32_t, uint64_t> dump_last_packet_ps;
    std::set<uint32_t> drops_seen;
    std::map<uint32_t, int> dropped_dump_images;
    std::map<uint32_t, int> bank_from;
    int images_done = 0;
    int images_open = 0;

    // Correlator frames as they leave the testbench, and the host frames that the
    // counters at the end are compared with
    struct SentFrame {
        const Frame *frame;
        uint64_t end_ps;
        bool cut;
        bool wrong_antennas;
    };
    std::vector<SentFrame> sent_frames;
    std::deque<Frame> burst_frames;
    std::vector<uint64_t> status_frame_ps, last_image_ps;
    std::map<uint32_t, uint64_t> complete_ps, handover_ps, status_word_ps;
    std::map<uint32_t, uint64_t> dump_start_ps;
    std::map<uint32_t, std::set<int>> other_reasons;
    uint64_t sys_reset_end_ps = 0;
    std::vector<uint64_t> sys_reset_start_ps;
    int pps_edges = 0;
    uint64_t pps_edge_ps = 0;
    std::vector<Step> *script = &steps;

    auto check_timestamp = [&](const char *what, uint32_t seq, uint64_t timestamp) {
        auto found = timestamps.find(seq);
        if (found == timestamps.end()) fail("%s of dump %u has no expected timestamp", what, seq);
        else if (found->second != timestamp)
            fail("%s of dump %u carries timestamp 0x%016llx, expected 0x%016llx", what, seq,
                 (unsigned long long)timestamp, (unsigned long long)found->second);
    };

    auto on_response = [&](const uint8_t *header, size_t length) {
        uint16_t tag = be16(header + 2);
        int count = header[16];
        auto found = requests.find(tag);
        if (found == requests.end()) {
            fail("response with unknown tag 0x%04x", tag);
            return;
        }
        Request &request = found->second;
        checks++;
        if (request.answered) fail("second response to tag 0x%04x", tag);
        request.answered = true;
        request.answered_at = now;
        if (load_tags.count(tag) && !load_queue.empty()) {
            send_request(load_queue.front(), false);
            load_queue.pop_front();
        }
        if (!request.expect_response) {
            fail("request 0x%04x should get no response but got one", tag);
            return;
        }
        if (request.kind == REQUEST_SETUP) setup_responses++;
        if (count != (int)request.ops.size() || length < 32 + 8 * (size_t)count) {
            fail("response 0x%04x has %d ops, the request %zu", tag, count, request.ops.size());
            return;
        }
        if (request.kind == REQUEST_COUNTERS) {
            for (int index = 0; index < count; index++) {
                counter_status[index] = (be32(header + 32 + 8 * index) >> 28) & 3;
                counter_value[index] = be32(header + 36 + 8 * index);
            }
            counters_answered = true;
            return;
        }
        bool matched = true;
        for (int index = 0; index < count; index++) {
            const uint8_t *word = header + 32 + 8 * index;
            const RegisterOp &op = request.ops[index];
            uint32_t word0 = be32(word), data = be32(word + 4);
            int status = (word0 >> 28) & 3;
            uint32_t address = word0 & 0xffffff;
            bool write = ((word0 >> 30) & 3) == 1;
            if (write && status == 0) shadow.written(address, data, now);
            if (address != op.address || write != op.write)
                fail("response 0x%04x op %d is for 0x%06x, the request for 0x%06x", tag, index, address, op.address);
            if (request.kind == REQUEST_POLL) {
                matched &= status == 0 && (data & op.mask) == (op.value & op.mask);
                continue;
            }
            if (op.status >= 0 && status != op.status) {
                const char *cause = status == 3 && op.address == register_names.at("GRID_LIMIT_US")
                                        ? " (GRID_LIMIT_US is not built)"
                                        : "";
                fail("register %s 0x%06x (tag 0x%04x, script line %d) status %d, expected %d%s",
                     op.write ? "write" : "read", op.address, tag,
                     request.step >= 0 ? (*script)[request.step].line : 0, status, op.status, cause);
                continue;
            }
            if (status != 0 || op.write) continue;
            uint32_t expected_value = op.value, mask = op.mask;
            if (op.flash_value) {
                uint32_t flash_address = op.address - 0x100000;
                expected_value = 0;
                for (int b = 0; b < 4; b++) expected_value = (expected_value << 8) | flash.byte(flash_address + b);
                mask = 0xffffffffu;
            } else if (!op.check_value) {
                continue;
            }
            if ((data & mask) != (expected_value & mask))
                fail("register read 0x%06x (script line %d) gave 0x%08x, expected 0x%08x under mask 0x%08x",
                     op.address, request.step >= 0 ? (*script)[request.step].line : 0, data, expected_value, mask);
            else
                printf("tb: register 0x%06x reads 0x%08x as expected\n", op.address, data);
        }
        if (request.kind == REQUEST_CYCLES && count == 64) {
            // Every read of CYCLES lands in an increment cycle, so a read that mixed two counts
            // would break the steady step between reads
            uint32_t first = be32(header + 36), low = UINT32_MAX, high = 0;
            for (int index = 1; index < count; index++) {
                uint32_t step = be32(header + 36 + 8 * index) - be32(header + 28 + 8 * index);
                low = std::min(low, step);
                high = std::max(high, step);
            }
            printf("tb: 64 counter reads from %u, %u to %u cycles apart\n", first, low, high);
            if (low == 0 || high > 2 * low + 2) fail("counter reads of tag 0x%04x step from %u to %u", tag, low, high);
        }
        if (request.kind == REQUEST_PPS_PAIRS) {
            // Pairs of PPS_SECONDS and PPS_CYCLES with a flash read between them. Exactly one pair
            // must see the edge between its two reads, and it gives the old second and a small count.
            int pairs = count / 3, edge = -1;
            uint32_t seconds[22], cycles[22];
            for (int pair = 0; pair < pairs; pair++) {
                seconds[pair] = be32(header + 36 + 24 * pair);
                cycles[pair] = be32(header + 36 + 24 * pair + 16);
                if (pair > 0 && cycles[pair] < cycles[pair - 1] && edge < 0) edge = pair;
            }
            bool straddle = edge > 0 && edge + 1 < pairs && seconds[edge] == seconds[edge - 1] &&
                            seconds[edge + 1] == seconds[edge] + 1;
            for (int pair = 1; pair < pairs && straddle; pair++)
                straddle = seconds[pair] == seconds[pair - 1] + (pair == edge + 1 ? 1u : 0u) &&
                           (pair == edge || cycles[pair] > cycles[pair - 1]);
            if (edge > 0)
                printf("tb: PPS edge in pair %d of %d, seconds %u then %u then %u, cycles %u then %u\n", edge, pairs,
                       seconds[edge - 1], seconds[edge], edge + 1 < pairs ? seconds[edge + 1] : 0, cycles[edge - 1],
                       cycles[edge]);
            if (!straddle) fail("PPS pairs of tag 0x%04x: no pair with the old second and a small count", tag);
        }
        if (request.kind == REQUEST_PPS && count == 3) {
            uint32_t seconds = be32(header + 32 + 4), cycles = be32(header + 40 + 4), counter = be32(header + 48 + 4);
            double low = (double)(request.sent_at - pps_edge_ps) / 8000.0 - 8.0;
            double high = (double)(now - pps_edge_ps) / 8000.0;
            printf("tb: PPS_SECONDS %u, PPS_CYCLES %u, %d edges sent, window %.0f to %.0f cycles\n", seconds, cycles,
                   pps_edges, low, high);
            if ((int)seconds != pps_edges) fail("PPS_SECONDS reads %u after %d PPS edges", seconds, pps_edges);
            if (cycles < low || cycles > high)
                fail("PPS_CYCLES reads %u, outside %.0f to %.0f sys_clk cycles after the last edge (CYCLES reads %u, "
                     "so %u would be CYCLES at the edge rather than the cycles since it)",
                     cycles, low, high, counter, counter - (uint32_t)((now - pps_edge_ps) / 8000));
        }
        if (request.step >= 0) {
            Step &step = (*script)[request.step];
            if (request.kind == REQUEST_POLL && !matched) {
                if (now > step.deadline) {
                    fail("script line %d: poll timed out", step.line);
                    step.outstanding--;
                } else {
                    Request again = request;
                    again.tag = next_tag++;
                    again.answered = false;
                    again.frame = host_request_frame(again.tag, again.ops);
                    send_request(again, false);
                }
            } else {
                step.outstanding--;
            }
        }
    };

    host_sink.on_frame = [&](const Frame &frame) {
        if (frame.size() < 14 + 32 || be16(&frame[12]) != 0x88b6) {
            fail("host port sent a frame of unknown type (length %zu)", frame.size());
            return;
        }
        const uint8_t *header = &frame[14];
        int type = header[0];
        uint32_t seq = be32(header + 4);
        if (type == 3) {
            on_response(header, frame.size() - 14 - 4);
        } else if (type == 1) {
            int index = be16(header + 2);
            int channel = header[16];
            auto key = std::make_pair(seq, channel);
            ImageBuild &image = images[key];
            if (image.frames.empty()) {
                images_open++;
                images_started.insert(key);
                drop_timing.image_start(now);
                check_timestamp("image", seq, be64(header + 8));
                if (drops_seen.count(seq)) fail("image dump %u channel %d starts after the dump's status frame", seq, channel);
            }
            image.exponent = (int8_t)header[17];
            image.flags = be16(header + 18);
            image.frames.insert(index);
            rates.image_frame(seq, now);
            for (int i = 0; i < 512; i++) {
                int column = 2 * index + i / 256, row = i % 256;
                image.pixels[column * 256 + row] = (int16_t)be16(header + 32 + 2 * i);
            }
            if (image.frames.size() == 128) {
                images_open--;
                auto found = expected.find(key);
                checks++;
                if (found != expected.end()) {
                    images_done++;
                } else {
                    found = optional.find(key);
                    if (found == optional.end()) {
                        fail("unexpected image dump %u channel %d", seq, channel);
                        return;
                    }
                    dropped_dump_images[seq]++;
                    printf("tb: image dump %u channel %d of a dropped dump\n", seq, channel);
                }
                found->second.received = true;
                double latency_ms = (now - dump_last_packet_ps[seq]) * 1e-9;
                worst_latency_ms = std::max(worst_latency_ms, latency_ms);
                int expected_flags = found->second.flags;
                for (auto &entry : bank_from)
                    if (seq >= entry.first) expected_flags = (expected_flags & ~4) | (entry.second << 2);
                if (latency_ms > options.latency_limit_ms)
                    fail("image dump %u channel %d late by %.3f ms", seq, channel, latency_ms);
                if (image.flags != expected_flags)
                    fail("image dump %u channel %d flags %d, expected %d", seq, channel, image.flags, expected_flags);
                if (image.exponent != found->second.exponent)
                    fail("image dump %u channel %d exponent %d, expected %d", seq, channel, image.exponent, found->second.exponent);
                if ((found->second.flags & 3) == 0) {
                    char name[256];
                    snprintf(name, sizeof name, "%s/expected/dump%04u_ch%02d.bin", options.case_dir.c_str(), seq, channel);
                    std::ifstream file(name, std::ios::binary);
                    std::vector<int16_t> reference(65536);
                    if (!file.read((char *)reference.data(), 65536 * 2)) {
                        fail("cannot read %s", name);
                        return;
                    }
                    int mismatches = 0, first = -1;
                    for (int i = 0; i < 65536; i++)
                        if (reference[i] != image.pixels[i]) {
                            if (first < 0) first = i;
                            mismatches++;
                        }
                    if (mismatches)
                        fail("image dump %u channel %d: %d pixels differ, first at column %d row %d (%d, expected %d)",
                             seq, channel, mismatches, first / 256, first % 256, image.pixels[first], reference[first]);
                }
                printf("tb: image dump %u channel %d done at %.3f ms, %.3f ms after the last packet\n", seq, channel,
                       now * 1e-9, latency_ms);
                if (channel == 31) {
                    last_image_ps.push_back(now);
                    rates.gridding(seq, true, now, sdram_bytes(sdram_a), sdram_bytes(sdram_b));
                    auto handed = handover_ps.find(seq);
                    if (handed == handover_ps.end()) {
                        printf("tb: dump %u imaged with no hand-over seen\n", seq);
                    } else {
                        double gridding_ms = (now - handed->second) * 1e-9;
                        printf("tb: dump %u gridding %.3f ms from hand-over to last image (period %.1f ms), latency %.3f ms "
                               "from last packet to last image (limit %.0f ms)\n",
                               seq, gridding_ms, options.gridding_limit_ms, latency_ms, options.latency_limit_ms);
                        if (options.gridding_limit_ms > 0 && gridding_ms > options.gridding_limit_ms)
                            fail("dump %u gridding took %.3f ms, over the %.1f ms period", seq, gridding_ms,
                                 options.gridding_limit_ms);
                    }
                }
            }
        } else if (type == 4) {
            int reason = header[16];
            if (drops_seen.count(seq)) fail("second status frame for dump %u", seq);
            drops_seen.insert(seq);
            status_frame_ps.push_back(now);

            // Fail a status frame that overtakes a started image of its dump, except a reason 4 one, whose image was cut
            for (auto it = images.lower_bound(std::make_pair(seq, 0)); it != images.end() && it->first.first == seq; ++it)
                if (reason != 4 && !it->second.frames.empty() && it->second.frames.size() < 128)
                    fail("dump %u status frame arrives while its channel %d image is leaving", seq, it->first.second);

            auto handed = handover_ps.find(seq);
            if (handed != handover_ps.end())
                printf("tb: dump %u dropped, reason %d, at %.3f ms, %.1f us after its hand-over\n", seq, reason, now * 1e-9,
                       (now - handed->second) * 1e-6);
            else
                printf("tb: dump %u dropped, reason %d, at %.3f ms\n", seq, reason, now * 1e-9);
            checks++;
            auto found = expected_drops.find(seq);
            if (found == expected_drops.end()) fail("unexpected drop of dump %u reason %d", seq, reason);
            else if (found->second != reason && !other_reasons[seq].count(reason))
                fail("dump %u dropped with reason %d, expected %d", seq, reason, found->second);
            check_timestamp("status frame", seq, be64(header + 8));
        } else {
            fail("host frame of type %d", type);
        }
    };

    // The host register frames are queued once the host PHY leaves reset
    bool host_started = false;
    bool reset_sent = false;
    size_t host_sent = 0;
    bool corr_started = false;
    for (size_t index = 0; index < host_frames.size(); index++) {
        if (host_frames[index].size() < 14 + 32) {
            fprintf(stderr, "tb: short host frame %zu\n", index);
            return 2;
        }
        uint16_t tag = be16(&host_frames[index][14 + 2]);
        Request request;
        request.tag = tag;
        request.kind = REQUEST_SETUP;
        request.frame = host_frames[index];
        int count = host_frames[index][14 + 16];
        for (int op = 0; op < count; op++) {
            const uint8_t *word = &host_frames[index][14 + 32 + 8 * op];
            RegisterOp entry;
            entry.write = (word[0] >> 6) == 1;
            entry.address = be32(word) & 0xffffff;
            entry.data = be32(word + 4);
            request.ops.push_back(entry);
        }
        requests[tag] = request;
    }

    // Testbench state driven by the script
    size_t corr_index = 0;
    bool corr_paused = false;
    long cut_frame = -1;
    uint64_t link_restore_at = UINT64_MAX, pps_fall_at = UINT64_MAX, pulse_end_at = UINT64_MAX;
    uint64_t reset_release = 1000000, lock_restore_at = UINT64_MAX;
    bool kernel_waiting = false, kernel_replied = false;
    int kernel_copy_writes = 0;
    uint8_t commit_meetings_seen = 0;
    uint64_t hold_start_at = options.hold_ingest_us > 0 ? (uint64_t)(options.hold_ingest_at_ms * 1e9) : UINT64_MAX;
    uint64_t hold_end_at = UINT64_MAX;
    int link_step = -1;
    int resets_started[DOMAINS] = {0}, resets_ended[DOMAINS] = {0};
    uint8_t last_reset[DOMAINS] = {1, 1, 1, 1};
    bool reset_seen_low[DOMAINS] = {false, false, false, false};
    uint64_t tx_errors_excused = 0;

    // Correlator receive clock stop asked for by a clock-stop step
    int clock_stop_level = -1, clock_stop_step = -1;
    size_t clock_stop_bytes = 0;
    double clock_stop_us = 0.0;

    // One register read for a script step, checked against a value the testbench works out
    auto send_checked_read = [&](int index, uint32_t address, uint32_t value, uint32_t mask) {
        Request request;
        request.tag = next_tag++;
        request.step = index;
        RegisterOp op;
        op.address = address;
        op.check_value = true;
        op.value = value;
        op.mask = mask;
        request.ops.push_back(op);
        request.frame = host_request_frame(request.tag, request.ops);
        steps[index].outstanding = 1;
        send_request(request, false);
    };

    // A count of meetings that the case must have reached
    auto check_count = [&](const Step &step, int seen, const char *what) {
        int wanted = step.action.size() > 1 ? atoi(step.action[1].c_str()) : 1;
        printf("tb: %d %s\n", seen, what);
        checks++;
        if (seen < wanted) fail("script line %d: %d %s, %d wanted", step.line, seen, what, wanted);
    };

    // Request of a register frame from a file of the case, every op expected done
    auto frame_request = [&](const Frame &frame, int index) {
        Request request;
        request.tag = be16(&frame[14 + 2]);
        request.step = index;
        request.frame = frame;
        int count = frame[14 + 16];
        for (int op = 0; op < count; op++) {
            RegisterOp entry;
            entry.write = (frame[14 + 32 + 8 * op] >> 6) == 1;
            entry.address = be32(&frame[14 + 32 + 8 * op]) & 0xffffff;
            entry.data = be32(&frame[14 + 36 + 8 * op]);
            request.ops.push_back(entry);
        }
        return request;
    };

    auto run_action = [&](int index) -> bool {
        Step &step = steps[index];
        const std::vector<std::string> &words = step.action;
        const std::string &verb = words[0];
        std::string error;
        step.outstanding = 0;
        if (verb == "request" || verb == "reset" || verb == "pps-check") {
            Request request;
            request.tag = next_tag++;
            request.step = index;
            if (verb == "request") {
                if (!parse_ops(words, 1, request.ops, error)) {
                    fprintf(stderr, "tb: script line %d: %s\n", step.line, error.c_str());
                    return false;
                }
            } else if (verb == "reset") {
                RegisterOp op;
                op.write = true;
                op.address = 0x14;
                op.data = words.size() > 1 ? (uint32_t)strtoul(words[1].c_str(), nullptr, 0) : 0;
                request.ops.push_back(op);
                request.expect_response = !(op.data & 8);
            } else {
                request.kind = REQUEST_PPS;
                RegisterOp seconds, cycles, counter;
                seconds.address = 0x40;
                cycles.address = 0x44;
                counter.address = 0x48;
                request.ops = {seconds, cycles, counter};
            }
            request.frame = host_request_frame(request.tag, request.ops);
            if (request.expect_response) step.outstanding = 1;
            else step.quiet_until = now + 200000000ull;
            send_request(request, step.trigger == RESET_END);
        } else if (verb == "overflow-carry") {
            // Carry the increments of STATUS_OVERFLOWS so far past a reset that clears it. The
            // counter cannot be read through the host port while the host link is down.
            overflows_carried = top->overflow_increments;
            printf("tb: STATUS_OVERFLOWS counted %u increments so far, carried past the next reset\n",
                   overflows_carried);
        } else if (verb == "poll") {
            // poll ADDRESS =VALUE[/MASK] TIMEOUT_US
            Request request;
            request.tag = next_tag++;
            request.step = index;
            request.kind = REQUEST_POLL;
            if (words.size() != 4 || !parse_ops({"r", words[1], words[2]}, 0, request.ops, error)) {
                fprintf(stderr, "tb: script line %d: poll needs ADDRESS =VALUE[/MASK] TIMEOUT_US %s\n", step.line,
                        error.c_str());
                return false;
            }
            step.deadline = now + (uint64_t)(atof(words[3].c_str()) * 1e6);
            request.frame = host_request_frame(request.tag, request.ops);
            step.outstanding = 1;
            send_request(request, false);
        } else if (verb == "silent") {
            // Malformed requests that must get no response
            Request request;
            request.tag = next_tag++;
            request.step = index;
            request.kind = REQUEST_SILENT;
            request.expect_response = false;
            RegisterOp read_id;
            std::string kind = words.size() > 1 ? words[1] : "";
            if (kind == "count0") {
                request.frame = host_request_frame(request.tag, {}, 0);
            } else if (kind == "count65") {
                request.frame = host_request_frame(request.tag, std::vector<RegisterOp>(65, read_id), 65);
            } else if (kind == "long") {
                request.frame = host_request_frame(request.tag, std::vector<RegisterOp>(3, read_id), 2);
            } else if (kind == "victim") {
                read_id.check_value = true;
                request.frame = host_request_frame(request.tag, {read_id});
            } else if (kind == "short") {
                request.frame = host_request_frame(request.tag, std::vector<RegisterOp>(6, read_id), 7);
            } else {
                fprintf(stderr, "tb: script line %d: silent needs count0, count65, long, short or victim\n", step.line);
                return false;
            }
            step.quiet_until = now + 200000000ull;
            send_request(request, false);
        } else if (verb == "send") {
            // Register frames from a file of the case, every op answered done
            if (words.size() != 2) {
                fprintf(stderr, "tb: script line %d: send needs FILE\n", step.line);
                return false;
            }
            for (const Frame &frame : read_frames(options.case_dir + "/" + words[1])) {
                Request request = frame_request(frame, index);
                step.outstanding++;
                send_request(request, false);
            }
        } else if (verb == "load") {
            // Register frames from a file of the case, sent one at a time, every op answered done
            if (words.size() != 2 || !load_queue.empty()) {
                fprintf(stderr, "tb: script line %d: load needs FILE, and one load at a time\n", step.line);
                return false;
            }
            for (const Frame &frame : read_frames(options.case_dir + "/" + words[1])) {
                Request request = frame_request(frame, index);
                load_tags.insert(request.tag);
                load_queue.push_back(request);
            }
            step.outstanding = (int)load_queue.size();
            printf("tb: loading %zu register frames from %s\n", load_queue.size(), words[1].c_str());
            if (!load_queue.empty()) {
                send_request(load_queue.front(), false);
                load_queue.pop_front();
            }
        } else if (verb == "host-link" || verb == "corr-link") {
            bool up = words.size() > 1 && words[1] == "1";
            bool host = verb == "host-link";
            (host ? host_source : corr_source).set_link(up);
            printf("tb: %s link %s in the in-band status at %.6f ms\n", host ? "host" : "correlator", up ? "up" : "down",
                   now * 1e-9);
        } else if (verb == "host-cut") {
            host_source.abort();
        } else if (verb == "pps") {
            top->pps_in = 1;
            pps_fall_at = now + 10000000ull;
            pps_edges++;
            pps_edge_ps = now;
            printf("tb: PPS edge %d at %.6f ms\n", pps_edges, now * 1e-9);
        } else if (verb == "link-down") {
            double ms = words.size() > 1 ? atof(words[1].c_str()) : 1.0;
            if (corr_source.active()) {
                printf("tb: correlator frame %zu cut by the link loss\n", corr_index - 1);
                if (!sent_frames.empty()) sent_frames.back().cut = true;
            }
            corr_source.stop_clock(top->corr_rgmii_rxc, top->corr_rgmii_rx_ctl);
            corr_paused = true;
            link_restore_at = now + (uint64_t)(ms * 1e9);
            link_step = index;
            step.outstanding = 1;
            printf("tb: correlator link down at %.3f ms for %.3f ms\n", now * 1e-9, ms);
        } else if (verb == "corr") {
            std::string what = words.size() > 1 ? words[1] : "";
            if (what == "cut") {
                corr_paused = true;
                if (corr_source.abort()) {
                    cut_frame = (long)corr_index - 1;
                    if (!sent_frames.empty()) sent_frames.back().cut = true;
                }
                printf("tb: correlator stream held at %.6f ms, frame %ld cut\n", now * 1e-9, cut_frame);
            } else if (what == "resend") {
                if (cut_frame >= 0) {
                    corr_source.push_front(corr_frames[cut_frame], 12);
                    sent_frames.push_back({&corr_frames[cut_frame], now + (uint64_t)(corr_frames[cut_frame].size() + 20) * 8000,
                                           false, false});
                    printf("tb: correlator frame %ld sent again at %.6f ms\n", cut_frame, now * 1e-9);
                }
                corr_paused = false;
            } else if (what == "repeat") {
                // A copy of an earlier frame of the case, sent ahead of the stream
                size_t frame_index = words.size() > 2 ? strtoul(words[2].c_str(), nullptr, 0) : corr_frames.size();
                if (frame_index >= corr_index) {
                    fprintf(stderr, "tb: script line %d: corr repeat needs a frame that has been sent\n", step.line);
                    return false;
                }
                const Frame &frame = corr_frames[frame_index];
                corr_source.push_front(frame, 12);
                sent_frames.push_back({&frame, now + (uint64_t)(frame.size() + 20) * 8000, false,
                                       wrong_antenna_count(frame, shadow.antenna_count)});
                printf("tb: correlator frame %zu sent again at %.6f ms\n", frame_index, now * 1e-9);
            } else if (what == "pause") {
                corr_paused = true;
            } else if (what == "resume") {
                corr_paused = false;
            } else {
                fprintf(stderr, "tb: script line %d: corr needs cut, resend, repeat, pause or resume\n", step.line);
                return false;
            }
        } else if (verb == "bank") {
            if (words.size() != 3) {
                fprintf(stderr, "tb: script line %d: bank needs SEQ BANK\n", step.line);
                return false;
            }
            bank_from[(uint32_t)strtoul(words[1].c_str(), nullptr, 0)] = atoi(words[2].c_str()) & 1;
        } else if (verb == "drop") {
            if (words.size() != 3) {
                fprintf(stderr, "tb: script line %d: drop needs SEQ REASON\n", step.line);
                return false;
            }
            expect_drop((uint32_t)strtoul(words[1].c_str(), nullptr, 0), atoi(words[2].c_str()));
        } else if (verb == "burst") {
            // One-baseline packets of new dumps with a wrong antenna count, each dropped at once
            if (words.size() != 3 || corr_frames.empty()) {
                fprintf(stderr, "tb: script line %d: burst needs COUNT FIRST_SEQ\n", step.line);
                return false;
            }
            int count = atoi(words[1].c_str());
            uint32_t first = (uint32_t)strtoul(words[2].c_str(), nullptr, 0);
            for (int n = 0; n < count; n++) {
                Frame frame(corr_frames[0].begin(), corr_frames[0].begin() + 14 + 32);
                uint32_t seq = first + (uint32_t)n;
                uint64_t timestamp = 0x0123456700000000ull + (uint64_t)n * 125000000ull;
                for (int b = 0; b < 4; b++) frame[14 + 4 + b] = (uint8_t)(seq >> (24 - 8 * b));
                for (int b = 0; b < 8; b++) frame[14 + 8 + b] = (uint8_t)(timestamp >> (56 - 8 * b));
                frame[14 + 16] = frame[14 + 17] = 0;
                frame[14 + 22] = 1;
                if (frame[14 + 2] == 2) frame[14 + 25] = (uint8_t)(frame[14 + 25] + 1);
                else frame[14 + 23] = (uint8_t)(frame[14 + 23] + 1);
                frame.resize(frame.size() + 256, 0);
                uint32_t crc = crc32_ethernet(frame.data(), frame.size());
                for (int b = 0; b < 4; b++) frame.push_back((uint8_t)(crc >> (8 * b)));
                corr_source.push(frame, 12);
                burst_frames.push_back(frame);
                sent_frames.push_back({&burst_frames.back(), now + (uint64_t)(n + 1) * (frame.size() + 20) * 8000, false, true});
                expected_drops[seq] = 3;
                timestamps[seq] = timestamp;
            }
            printf("tb: %d packets with a wrong antenna count from dump %u at %.3f ms\n", count, first, now * 1e-9);
        } else if (verb == "pulse") {
            // Domain reset as the RESET register gives it, requested at once
            unsigned bits = words.size() > 1 ? (unsigned)strtoul(words[1].c_str(), nullptr, 0) : 0;
            if (!bits || bits > 15) {
                fprintf(stderr, "tb: script line %d: pulse needs RESET bits 1 to 15\n", step.line);
                return false;
            }
            top->pulse_reset = bits;
            pulse_end_at = now + 16000;
            printf("tb: reset 0x%x requested at %.6f ms\n", bits, now * 1e-9);
        } else if (verb == "board-reset" || verb == "lock-loss") {
            // Every domain reset at once, from the board pin or from the PLL lock
            double us = words.size() > 1 ? atof(words[1].c_str()) : 0.0;
            if (us <= 0.0) {
                fprintf(stderr, "tb: script line %d: %s needs a time in us\n", step.line, verb.c_str());
                return false;
            }
            if (verb == "board-reset") {
                top->board_reset_n = 0;
                reset_release = now + (uint64_t)(us * 1e6);
            } else {
                top->lock_loss = 1;
                lock_restore_at = now + (uint64_t)(us * 1e6);
            }
            printf("tb: %s for %.1f us at %.6f ms\n", verb == "board-reset" ? "board reset" : "PLL lock lost", us, now * 1e-9);
        } else if (verb == "flood") {
            // flood FRAMES OPS WAIT_US op list: frames of OPS ops sent back to back, the op list
            // repeated to fill each. A frame may find the host receive FIFO full and get no response.
            std::vector<RegisterOp> pattern, ops;
            int frames = words.size() > 3 ? atoi(words[1].c_str()) : 0;
            int count = words.size() > 3 ? atoi(words[2].c_str()) : 0;
            if (frames < 1 || count < 1 || count > 64 || !parse_ops(words, 4, pattern, error)) {
                fprintf(stderr, "tb: script line %d: flood needs FRAMES, OPS up to 64, WAIT_US and ops %s\n", step.line,
                        error.c_str());
                return false;
            }
            for (int n = 0; n < count; n++) ops.push_back(pattern[n % pattern.size()]);
            for (int n = 0; n < frames; n++) {
                Request request;
                request.tag = next_tag++;
                request.kind = REQUEST_FLOOD;
                request.ops = ops;
                request.frame = host_request_frame(request.tag, ops);
                send_request(request, false);
                flood_tags.push_back(request.tag);
            }
            step.quiet_until = now + (uint64_t)(atof(words[3].c_str()) * 1e6);
            printf("tb: %d request frames of %d ops sent back to back at %.6f ms\n", frames, count, now * 1e-9);
        } else if (verb == "cycles-check" || verb == "pps-pairs") {
            // Frames of 64 CYCLES reads, or one frame of PPS_SECONDS, a flash read and PPS_CYCLES 21 times.
            // Another counter can stand in for CYCLES to show that the check fails.
            int frames = verb == "pps-pairs" ? 1 : words.size() > 1 ? atoi(words[1].c_str()) : 0;
            std::string counter = verb == "pps-pairs" ? "PPS_CYCLES" : words.size() > 2 ? words[2] : "CYCLES";
            if (frames < 1 || !register_names.count(counter)) {
                fprintf(stderr, "tb: script line %d: cycles-check needs FRAMES and an optional register\n", step.line);
                return false;
            }
            for (int n = 0; n < frames; n++) {
                Request request;
                request.tag = next_tag++;
                request.step = index;
                request.kind = verb == "pps-pairs" ? REQUEST_PPS_PAIRS : REQUEST_CYCLES;
                RegisterOp seconds, flash, cycles;
                seconds.address = register_names.at("PPS_SECONDS");
                flash.address = register_names.at("FLASH") + 0x10000;
                flash.flash_value = true;
                cycles.address = register_names.at(counter);
                for (int op = 0; op < (verb == "pps-pairs" ? 21 : 64); op++) {
                    if (verb == "pps-pairs") {
                        request.ops.push_back(seconds);
                        request.ops.push_back(flash);
                    }
                    request.ops.push_back(cycles);
                }
                request.frame = host_request_frame(request.tag, request.ops);
                step.outstanding++;
                send_request(request, false);
            }
        } else if (verb == "bank-check") {
            // STATUS bit 0 must give the bank that the commit rule predicts. The word flip expects the
            // other bank, to show that the check fails.
            bool flip = words.size() > 1 && words[1] == "flip";
            send_checked_read(index, register_names.at("STATUS"), top->bank_reference ^ (flip ? 1u : 0u), 1);
        } else if (verb == "commit-meets-check") {
            check_count(step, top->commit_meetings, "commits written in the cycle of a dump start");
        } else if (verb == "kernel-copy-check") {
            check_count(step, kernel_copy_writes, "kernel writes waited for the channel shift copy");
        } else if (verb == "flood-check") {
            // REQUESTS_DROPPED must count every flood frame that got no response
            uint32_t unanswered = 0;
            for (uint16_t tag : flood_tags) unanswered += !requests[tag].answered;
            printf("tb: %u of %zu flood frames got no response\n", unanswered, flood_tags.size());
            bool any = words.size() > 1 && words[1] == "any";
            if (unanswered == 0 && !any)
                fail("script line %d: every flood frame was answered, the host receive FIFO never filled", step.line);
            if (counter_index("REQUESTS_DROPPED") >= 0) declared.counters[counter_index("REQUESTS_DROPPED")] = unanswered;
            send_checked_read(index, register_names.at("REQUESTS_DROPPED"), unanswered, 0xffffffffu);
        } else if (verb == "drop-either") {
            // Expected drop that may come with either reason, where the order of two events decides
            if (words.size() != 4) {
                fprintf(stderr, "tb: script line %d: drop-either needs SEQ REASON REASON\n", step.line);
                return false;
            }
            uint32_t seq = (uint32_t)strtoul(words[1].c_str(), nullptr, 0);
            expect_drop(seq, atoi(words[2].c_str()));
            other_reasons[seq].insert(atoi(words[3].c_str()));
        } else if (verb == "interrupt") {
            bool asserted = words.size() > 2 && words[2] == "1";
            if (words.size() > 1 && words[1] == "corr") top->corr_phy_int_n = !asserted;
            else top->host_phy_int_n = !asserted;
        } else if (verb == "opcode") {
            // opcode CODE ADDR [sN] ...: one request whose ops carry op code 2 or 3, each expected bad address
            int code = words.size() > 2 ? atoi(words[1].c_str()) : 0;
            std::vector<std::string> reads;
            for (size_t i = 2; i < words.size(); i++) {
                if (words[i][0] != 's') {
                    reads.push_back("r");
                    reads.push_back(words[i]);
                }
                reads.push_back(words[i][0] == 's' ? words[i] : "s3");
            }
            Request request;
            request.tag = next_tag++;
            request.step = index;
            if ((code != 2 && code != 3) || !parse_ops(reads, 0, request.ops, error)) {
                fprintf(stderr, "tb: script line %d: opcode needs 2 or 3 and addresses %s\n", step.line, error.c_str());
                return false;
            }
            request.frame = host_request_frame(request.tag, request.ops);
            set_op_codes(request.frame, code);
            step.outstanding = 1;
            send_request(request, false);
        } else if (verb == "flash-erase-us") {
            double us = words.size() > 1 ? atof(words[1].c_str()) : 0.0;
            if (us <= 0.0) {
                fprintf(stderr, "tb: script line %d: flash-erase-us needs a time in us\n", step.line);
                return false;
            }
            flash.erase_ps = (uint64_t)(us * 1e6);
            printf("tb: flash erase takes %.1f us\n", us);
        } else if (verb == "clock-stop") {
            // clock-stop high|low BYTES US: stop RXC at that level once the frame on the wire has BYTES bytes left
            bool good = words.size() == 4 && (words[1] == "high" || words[1] == "low");
            clock_stop_bytes = good ? strtoul(words[2].c_str(), nullptr, 0) : 0;
            clock_stop_us = good ? atof(words[3].c_str()) : 0.0;
            if (!good || clock_stop_bytes == 0 || clock_stop_us <= 0.0) {
                fprintf(stderr, "tb: script line %d: clock-stop needs high or low, BYTES and US\n", step.line);
                return false;
            }
            clock_stop_level = words[1] == "high" ? 1 : 0;
            clock_stop_step = index;
            step.outstanding = 1;
        } else if (verb == "corr-error") {
            // corr-error BYTE good|bad: a copy of correlator frame 0 with RX_ER on that byte, its FCS kept or broken
            bool good = words.size() == 3 && (words[2] == "good" || words[2] == "bad") && !corr_frames.empty();
            if (!good) {
                fprintf(stderr, "tb: script line %d: corr-error needs BYTE and good or bad\n", step.line);
                return false;
            }
            Frame frame = corr_frames[0];
            if (words[2] == "bad") frame.back() ^= 0x01;
            corr_source.error_next(atoi(words[1].c_str()));
            corr_source.push(frame, 12);
            printf("tb: copy of correlator frame 0 with RX_ER on byte %s and a %s FCS at %.6f ms\n", words[1].c_str(),
                   words[2].c_str(), now * 1e-9);
        } else {
            fprintf(stderr, "tb: script line %d: unknown action %s\n", step.line, verb.c_str());
            return false;
        }
        return true;
    };

    // Run
    top->board_reset_n = 0;
    top->corr_phy_int_n = 1;
    top->host_phy_int_n = 1;
    top->flash_miso = 0;
    top->pps_in = 0;
    top->hold_ingest = 0;
    top->pulse_reset = 0;
    top->lock_loss = 0;
    uint64_t clk25_next = 20000;
    uint64_t limit = (uint64_t)(options.max_ms * 1e9);
    uint64_t until = options.until_ms > 0 ? (uint64_t)(options.until_ms * 1e9) : UINT64_MAX;
    uint64_t last_report = 0;
    auto wall_start = std::chrono::steady_clock::now();
    double last_wall = 0.0;
    uint32_t current_seq = 0xffffffff;
    uint64_t corr_resume = 0;
    uint64_t dump_first_packet_ps = 0;
    bool script_error = false;
    const uint64_t hold_offset = (uint64_t)((options.sdram_round_trip_ns + options.sdram_toh_ns) * 1000.0);
    const uint64_t valid_offset = (uint64_t)((options.sdram_round_trip_ns + options.sdram_tac_ns) * 1000.0);
    printf("tb: SDRAM read word valid at the FPGA from %.2f ns to %.2f ns after the edge before its own\n",
           valid_offset * 1e-3, (hold_offset + 8000) * 1e-3);

    // Read the counters once the case is over, with the correlator stream held
    bool final_phase = false;
    uint64_t final_deadline = UINT64_MAX;
    auto start_final = [&]() {
        final_phase = true;
        corr_paused = true;
        final_deadline = now + 3000000000ull;
        Request request;
        request.tag = next_tag++;
        request.kind = REQUEST_COUNTERS;
        for (int index = 0; index < COUNTERS; index++) {
            RegisterOp op;
            op.address = register_names.at(counter_names[index]);
            request.ops.push_back(op);
        }
        request.frame = host_request_frame(request.tag, request.ops);
        send_request(request, false);
        printf("tb: reading the counters at %.3f ms\n", now * 1e-9);
    };

    top->eval();
    while (!context->gotFinish() && !script_error) {
        if (!final_phase && (now >= limit || now >= until)) start_final();
        if (final_phase && (counters_answered || now >= final_deadline)) break;

        // Find the next event
        uint64_t next = clk25_next;
        if (top->eventsPending()) next = std::min<uint64_t>(next, top->nextTimeSlot());
        next = std::min<uint64_t>(next, corr_source.next_event());
        next = std::min<uint64_t>(next, host_source.next_event());
        next = std::min(next, sdram_a.next_event());
        next = std::min(next, sdram_b.next_event());
        next = std::min({next, corr_phy.next_event(), host_phy.next_event(), flash.next_event()});
        next = std::min({next, link_restore_at, pps_fall_at, pulse_end_at, hold_start_at, hold_end_at, lock_restore_at});
        if (now < reset_release) next = std::min(next, reset_release);
        if (next <= now) next = now + 1;
        now = next;
        context->time(now);

        // Apply the testbench events due now
        if (now >= reset_release) {
            top->board_reset_n = 1;
            reset_release = UINT64_MAX;
        }
        if (now >= clk25_next) {
            top->clk25_in = !top->clk25_in;
            clk25_next += 20000;
        }
        if (now >= pps_fall_at) {
            top->pps_in = 0;
            pps_fall_at = UINT64_MAX;
        }
        if (now >= pulse_end_at) {
            top->pulse_reset = 0;
            pulse_end_at = UINT64_MAX;
        }
        if (now >= lock_restore_at) {
            top->lock_loss = 0;
            lock_restore_at = UINT64_MAX;
        }
        if (now >= hold_start_at) {
            top->hold_ingest = 1;
            hold_start_at = UINT64_MAX;
            hold_end_at = now + (uint64_t)(options.hold_ingest_us * 1e6);
            printf("tb: ingest input held not ready from %.3f ms for %.0f us\n", now * 1e-9, options.hold_ingest_us);
        }
        if (now >= hold_end_at) {
            top->hold_ingest = 0;
            hold_end_at = UINT64_MAX;
            printf("tb: ingest input released at %.3f ms\n", now * 1e-9);
        }
        if (now >= link_restore_at) {
            link_restore_at = UINT64_MAX;
            corr_source.start_clock(now);
            corr_paused = false;
            if (link_step >= 0) steps[link_step].outstanding = 0;
            printf("tb: correlator link up at %.3f ms\n", now * 1e-9);
        }
        corr_source.step(now, top->corr_rgmii_rxc, top->corr_rgmii_rx_ctl, top->corr_rgmii_rxd);

        // Stop the correlator receive clock where a clock-stop step asked, and restart it through the link restore
        if (clock_stop_level >= 0 && corr_source.bytes_left() > 0 && corr_source.bytes_left() <= clock_stop_bytes &&
            top->corr_rgmii_rxc == clock_stop_level) {
            printf("tb: correlator receive clock stopped %s with %zu bytes of frame %zu left at %.6f ms\n",
                   clock_stop_level ? "high" : "low", corr_source.bytes_left(), corr_index - 1, now * 1e-9);
            corr_source.freeze();
            if (!sent_frames.empty()) sent_frames.back().cut = true;
            corr_paused = true;
            link_restore_at = now + (uint64_t)(clock_stop_us * 1e6);
            link_step = clock_stop_step;
            clock_stop_level = -1;
        }
        host_source.step(now, top->host_rgmii_rxc, top->host_rgmii_rx_ctl, top->host_rgmii_rxd);
        auto apply_changes = [&](SdramBus &bus, uint32_t &pins_value, uint8_t &pins_enable) {
            while (!bus.changes.empty() && bus.changes.front().at <= now) {
                const SdramBus::Change &change = bus.changes.front();
                bus.drive = change.drive;
                bus.value = change.value;
                if (change.stable && !bus.stable) bus.stable_since = now;
                bus.stable = change.stable;
                bus.changes.pop_front();
            }
            pins_value = bus.value;
            pins_enable = bus.drive;
        };
        apply_changes(sdram_a, top->sdram_a_dq_drive, top->sdram_a_dq_drive_en);
        apply_changes(sdram_b, top->sdram_b_dq_drive, top->sdram_b_dq_drive_en);
        top->eval();

        // Note the complete beats and the hand-overs to the scheduler
        if (top->dump_complete && !complete_ps.count(top->dump_complete_seq)) {
            uint32_t seq = top->dump_complete_seq;
            complete_ps[seq] = now;
            drop_timing.complete(seq);
            auto last = dump_last_packet_ps.find(seq);
            if (last != dump_last_packet_ps.end() && now >= last->second)
                printf("tb: complete beat of dump %u at %.6f ms, %.0f ns after its last packet\n", seq, now * 1e-9,
                       (now - last->second) * 1e-3);
            else
                printf("tb: complete beat of dump %u at %.6f ms\n", seq, now * 1e-9);
        }
        // A kernel write that waited for the channel shift copy must be taken once the copy ends
        if (top->kernel_waits && !kernel_waiting) {
            kernel_waiting = true;
            printf("tb: kernel write waits for the channel shift copy at %.6f ms\n", now * 1e-9);
        }
        if (top->table_reply && kernel_waiting && !kernel_replied) {
            kernel_waiting = false;
            kernel_copy_writes++;
            checks++;
            printf("tb: kernel write after the copy answered with status %d at %.6f ms\n", top->table_reply_status, now * 1e-9);
            if (top->table_reply_status != 0) fail("kernel write that waited for the shift copy got status %d", top->table_reply_status);
        }
        kernel_replied = top->table_reply;
        if (top->commit_meetings != commit_meetings_seen) {
            commit_meetings_seen = top->commit_meetings;
            printf("tb: commit written in the cycle of a dump start at %.6f ms\n", now * 1e-9);
        }
        if (top->status_taken && !status_word_ps.count(top->status_taken_seq)) {
            status_word_ps[top->status_taken_seq] = now;
            printf("tb: status word of dump %u taken by the image output at %.6f ms\n", top->status_taken_seq, now * 1e-9);
        }
        if (top->dump_started && !dump_start_ps.count(top->dump_started_seq)) {
            dump_start_ps[top->dump_started_seq] = now;
            printf("tb: dump %u started by the packet engine at %.6f ms\n", top->dump_started_seq, now * 1e-9);
        }
        if (top->handover && !handover_ps.count(top->handover_seq)) {
            handover_ps[top->handover_seq] = now;
            rates.gridding(top->handover_seq, false, now, sdram_bytes(sdram_a), sdram_bytes(sdram_b));
            printf("tb: dump %u handed to the scheduler at %.6f ms\n", top->handover_seq, now * 1e-9);
        }

        // Time the core's drops and count the SDRAM traffic
        drop_timing.regions(top->binned_regions, now);
        drop_timing.event(top->drop_event, top->drop_event_word, now, handover_ps, shadow);
        rates.sample(now, sdram_bytes(sdram_a), sdram_bytes(sdram_b));

        // Sample the PHY transmit pins
        corr_sink.sample(top->corr_rgmii_txc, top->corr_rgmii_tx_ctl, top->corr_rgmii_txd);
        host_sink.sample(top->host_rgmii_txc, top->host_rgmii_tx_ctl, top->host_rgmii_txd);

        // Run the management and flash devices, with MDIO pulled up when nobody drives it
        corr_phy.step(now, top->corr_mdc, top->corr_mdio_fpga_oe, top->corr_mdio_pin, top->corr_phy_reset_n);
        host_phy.step(now, top->host_mdc, top->host_mdio_fpga_oe, top->host_mdio_pin, top->host_phy_reset_n);
        top->corr_mdio_drive_en = corr_phy.driving() || !top->corr_mdio_fpga_oe;
        top->corr_mdio_drive = corr_phy.driving() ? corr_phy.value() : 1;
        top->host_mdio_drive_en = host_phy.driving() || !top->host_mdio_fpga_oe;
        top->host_mdio_drive = host_phy.driving() ? host_phy.value() : 1;
        flash.step(now, top->flash_sck, top->flash_cs_n, top->flash_mosi, top->flash_miso);

        // Clock the SDRAM devices on their rising pin edges
        auto device_edge = [&](SdramBus &bus, bool a) {
            uint8_t clock = a ? top->sdram_a_clk : top->sdram_b_clk;
            if (clock == bus.last_clock) return;
            bus.last_clock = clock;
            if (!clock) return;

            // Drop the bursts in flight when a sys_clk reset stops the controller's pin registers
            if (top->sys_rst && !bus.in_reset) bus.device.controller_reset();
            bus.in_reset = top->sys_rst;
            SdramPins pins;
            pins.cke = a ? top->sdram_a_cke : top->sdram_b_cke;
            pins.cs_n = a ? top->sdram_a_cs_n : top->sdram_b_cs_n;
            pins.ras_n = a ? top->sdram_a_ras_n : top->sdram_b_ras_n;
            pins.cas_n = a ? top->sdram_a_cas_n : top->sdram_b_cas_n;
            pins.we_n = a ? top->sdram_a_we_n : top->sdram_b_we_n;
            pins.ba = a ? top->sdram_a_ba : top->sdram_b_ba;
            pins.addr = a ? top->sdram_a_addr : top->sdram_b_addr;
            pins.dqm = a ? top->sdram_a_dqm : top->sdram_b_dqm;
            pins.dq_out = a ? top->sdram_a_dq_pins : top->sdram_b_dq_pins;
            pins.dq_oe = a ? top->sdram_a_fpga_oe : top->sdram_b_fpga_oe;
            bus.device.cycle(pins);

            // End this edge's word after tOH, then start the next edge's word at tAC
            bool more = bus.device.next_driving();
            if (bus.device.driving())
                bus.changes.push_back({now + hold_offset, more, false, ~bus.device.dq()});
            bus.changes.push_back({now + valid_offset, more, more, bus.device.next_dq()});
            bus.change_at = now + 8000 + hold_offset;
        };
        device_edge(sdram_a, true);
        device_edge(sdram_b, false);

        // Check where the capture register samples the read data
        auto capture_edge = [&](SdramBus &bus) {
            if (top->sdram_capture_clk == bus.last_capture) return;
            bus.last_capture = top->sdram_capture_clk;
            if (!top->sdram_capture_clk || !bus.drive) return;
            bus.captures++;
            if (!bus.stable) {
                bus.unstable_captures++;
                return;
            }
            bus.min_setup = std::min<int64_t>(bus.min_setup, (int64_t)(now - bus.stable_since));
            uint64_t hold_end = bus.changes.empty() ? bus.change_at : bus.changes.front().at;
            bus.min_hold = std::min<int64_t>(bus.min_hold, (int64_t)(hold_end - now));
        };
        capture_edge(sdram_a);
        capture_edge(sdram_b);

        // Watch each domain reset after the power-up release
        const uint8_t reset_levels[DOMAINS] = {top->core_rst, top->corr_rx_rst, top->host_rx_rst, top->sys_rst};
        for (int domain = 0; domain < DOMAINS; domain++) {
            uint8_t level = reset_levels[domain];
            if (level == last_reset[domain]) continue;
            last_reset[domain] = level;
            if (!level) {
                // A sys_clk reset cuts the frame that is leaving, so its FCS error is expected
                if (domain == DOMAIN_SYS && reset_seen_low[domain]) tx_errors_excused = corr_sink.fcs_errors + host_sink.fcs_errors;
                if (reset_seen_low[domain]) {
                    resets_ended[domain]++;
                    if (domain == DOMAIN_SYS) {
                        sys_reset_end_ps = now;
                        shadow.reset(now);
                    }
                    printf("tb: %s reset ends at %.6f ms\n", domain_names[domain], now * 1e-9);
                }
                reset_seen_low[domain] = true;
            } else if (reset_seen_low[domain]) {
                resets_started[domain]++;
                if (domain == DOMAIN_SYS) sys_reset_start_ps.push_back(now);
                printf("tb: %s reset starts at %.6f ms\n", domain_names[domain], now * 1e-9);
                for (auto &complete : complete_ps)
                    if (now >= complete.second && now - complete.second < 1000000)
                        printf("tb: %s reset starts %.0f sys_clk cycles after the complete beat of dump %u\n",
                               domain_names[domain], (now - complete.second) / 8000.0, complete.first);
                if (domain == DOMAIN_SYS) pps_edges = 0;
            }
        }

        // Start the correlator stream once every register frame has its response
        if (!corr_started && setup_responses >= host_frames.size()) {
            corr_started = true;
            printf("tb: %zu register responses at %.3f ms, correlator stream starts\n", setup_responses, now * 1e-9);
        }

        // Fire the script steps whose trigger is met, each once
        for (size_t index = 0; index < steps.size() && !final_phase; index++) {
            Step &step = steps[index];
            if (!step.fired) {
                bool due = false;
                switch (step.trigger) {
                case AT: due = now >= (uint64_t)(step.number * 1e9); break;
                case FRAMES:
                    due = corr_started && (step.number == 0 || corr_source.frames_sent() >= (uint64_t)step.number);
                    break;
                case RESET_START: due = resets_started[step.domain] >= (int)step.number; break;
                case RESET_END: due = resets_ended[step.domain] >= (int)step.number; break;
                case AFTER_LAST: {
                    auto last = dump_last_index.find(step.seq);
                    due = last != dump_last_index.end() && corr_index > last->second &&
                          (int64_t)now >= (int64_t)dump_last_packet_ps[step.seq] + (int64_t)(step.number * 1e6);
                    break;
                }
                case AFTER_COMPLETE: {
                    auto complete = complete_ps.find(step.seq);
                    due = complete != complete_ps.end() && now >= complete->second + (uint64_t)(step.number * 8000.0);
                    break;
                }
                case STATUS_WORD: {
                    auto taken = status_word_ps.find(step.seq);
                    due = taken != status_word_ps.end() && now >= taken->second + (uint64_t)(step.number * 8000.0);
                    break;
                }
                case HANDED_OVER: {
                    auto handed = handover_ps.find(step.seq);
                    due = handed != handover_ps.end() && now >= handed->second + (uint64_t)(step.number * 1e6);
                    break;
                }
                case DUMP_START: {
                    auto started = dump_start_ps.find(step.seq);
                    due = started != dump_start_ps.end() && now >= started->second + (uint64_t)(step.number * 8000.0);
                    break;
                }
                case IMAGE_START: due = images_started.count({step.seq, step.channel}) > 0; break;
                case IMAGE_DONE: {
                    auto found = images.find({step.seq, step.channel});
                    due = found != images.end() && found->second.frames.size() == 128;
                    break;
                }
                case THEN:
                    due = index > 0 && steps[index - 1].done &&
                          now >= steps[index - 1].done_at + (uint64_t)(step.number * 1e6);
                    break;
                }
                if (!due) continue;
                step.fired = true;
                printf("tb: script line %d at %.6f ms:%s\n", step.line, now * 1e-9, step.text.c_str());
                if (!run_action((int)index)) {
                    script_error = true;
                    break;
                }
            }
            if (step.fired && !step.done) {
                if (step.outstanding <= 0 && now >= step.quiet_until) {
                    step.done = true;
                    step.done_at = now;
                }
            }
        }

        // Write the RESET register once enough correlator frames have been sent
        if (options.reset_bits && !reset_sent && !final_phase && corr_started && corr_index >= options.reset_after_frames &&
            now >= (uint64_t)(options.reset_at_ms * 1e9) && !host_frames.empty()) {
            Request request;
            request.tag = 0x7e57;
            RegisterOp op;
            op.write = true;
            op.address = 0x14;
            op.data = options.reset_bits;
            request.ops.push_back(op);
            request.expect_response = !(options.reset_bits & 8);
            request.frame = host_request_frame(request.tag, request.ops);
            send_request(request, false);
            reset_sent = true;
            printf("tb: RESET register write of 0x%x after %zu correlator frames at %.3f ms\n", options.reset_bits,
                   corr_index, now * 1e-9);
        }

        // Send the register frames once the host PHY is out of reset, one at a time,
        // because the bridge drops a request that arrives while its receive FIFO is full
        if (!host_started && top->host_phy_reset_n) {
            host_started = true;
            printf("tb: host PHY out of reset at %.3f ms\n", now * 1e-9);
        }
        if (host_started && host_sent < host_frames.size() && host_sent == setup_responses) {
            requests[be16(&host_frames[host_sent][14 + 2])].sent_at = now;
            host_source.push(host_frames[host_sent]);
            host_sent++;
        }

        if (corr_started && !corr_paused && corr_source.pending() == 0 && corr_index < corr_frames.size() &&
            now >= corr_resume) {
            const Frame &frame = corr_frames[corr_index];
            uint32_t seq = frame.size() >= 14 + 8 ? be32(&frame[14 + 4]) : 0;
            bool starts_dump = dump_first_index.count(seq) && dump_first_index[seq] == corr_index;
            if (starts_dump && current_seq != 0xffffffff && corr_resume == 0) {
                // Start the next dump after the gap, and not before one period after this one
                corr_resume = std::max(now + (uint64_t)(options.dump_gap_us * 1e6),
                                       dump_first_packet_ps + (uint64_t)(options.dump_period_ms * 1e9));
            } else {
                corr_source.push(frame);
                sent_frames.push_back({&frame, now + (uint64_t)(frame.size() + 20) * 8000, false,
                                       wrong_antenna_count(frame, shadow.antenna_count)});
                if (frame.size() > 14 + 32 + 4) rates.packet(seq, frame.size() - 14 - 32 - 4, now);
                if (dump_last_index.count(seq) && corr_index <= dump_last_index[seq] &&
                    corr_index >= dump_first_index[seq])
                    dump_last_packet_ps[seq] = now + (uint64_t)(frame.size() + 20) * 8000;
                if (starts_dump) {
                    dump_first_packet_ps = now;
                    current_seq = seq;
                }
                corr_index++;
                corr_resume = 0;
            }
        }

        // Stop when everything expected has arrived
        bool script_done = true;
        for (const Step &step : steps) script_done &= step.done;
        if (corr_index == corr_frames.size() && corr_source.pending() == 0 && images_open == 0 &&
            images_done >= (int)expected.size() && drops_seen.size() >= expected_drops.size() && script_done &&
            until == UINT64_MAX && !final_phase)
            start_final();

        if (now - last_report >= 1000000000ull) {
            last_report = now;
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            printf("tb: %.1f ms, %zu/%zu register responses, %zu/%zu correlator frames, %d images, %zu drops, "
                   "%.0f s, %.3f ms/s\n",
                   now * 1e-9, setup_responses, host_frames.size(), corr_index, corr_frames.size(), images_done,
                   drops_seen.size(), wall, 1.0 / (wall - last_wall));
            last_wall = wall;
            fflush(stdout);
        }
    }
    if (script_error) {
        printf("tb: FAIL script error\n");
        return 2;
    }

    // Check completion
    int excused = 0;
    for (auto &entry : expected) {
        if (entry.second.received) {
            checks++;
            continue;
        }
        if (until != UINT64_MAX && now >= until) {
            excused++;
            continue;
        }
        checks++;
        fail("image dump %u channel %d never arrived", entry.first.first, entry.first.second);
    }
    if (excused) printf("tb: %d images had not started to leave when the run ended at %.3f ms\n", excused, now * 1e-9);
    uint32_t drops_missing = 0;
    for (auto &entry : expected_drops) {
        checks++;
        if (!drops_seen.count(entry.first) && declared.overflows_missing) drops_missing++;
        else if (!drops_seen.count(entry.first)) fail("drop of dump %u never reported", entry.first);
        else if (dropped_dump_images[entry.first] >= 32) fail("dump %u sent all its images and was dropped", entry.first);
        else if (dropped_dump_images[entry.first])
            printf("tb: dump %u dropped after %d whole images\n", entry.first, dropped_dump_images[entry.first]);
    }
    for (auto &entry : images) {
        checks++;
        size_t frames = entry.second.frames.size();
        bool sys_reset_drop = expected_drops.count(entry.first.first) && expected_drops[entry.first.first] == 4;
        if (frames != 128 && sys_reset_drop)
            printf("tb: image dump %u channel %d cut after %zu frames by the sys_clk reset\n", entry.first.first,
                   entry.first.second, frames);
        else if (frames != 128 && !(until != UINT64_MAX && now >= until))
            fail("image dump %u channel %d ended after %zu of 128 frames", entry.first.first, entry.first.second, frames);
    }
    for (const Step &step : steps) {
        checks++;
        if (!step.done) fail("script line %d never completed:%s", step.line, step.text.c_str());
    }

    // Sort the correlator frames that ended after a point in time the way the packet
    // engine must: FCS errors, other drops, duplicates and packets, and the dump starts.
    // The frames before that point are sorted too, without counting, because the engine
    // keeps its current dump through a sys_clk reset. A reset closes that dump unless all
    // of its packets had arrived, so a later packet of it is dropped or a duplicate and
    // starts no dump.
    auto tally = [&](uint64_t from_ps, uint32_t *counts, std::set<uint32_t> &starts) {
        bool any = false, closed = false;
        uint32_t latest = 0;
        int latest_packets = 0, latest_received = 0;
        size_t resets_passed = 0;
        std::set<std::pair<uint32_t, int>> seen;
        uint32_t uncounted[COUNTERS] = {0};
        std::set<uint32_t> starts_before;
        for (const SentFrame &sent : sent_frames) {
            if (sent.cut) continue;
            while (resets_passed < sys_reset_start_ps.size() && sys_reset_start_ps[resets_passed] < sent.end_ps) {
                resets_passed++;
                if (any && latest_received < latest_packets) closed = true;
                for (auto it = seen.begin(); it != seen.end();)
                    it = it->first == latest ? std::next(it) : seen.erase(it);
            }
            uint32_t *target = sent.end_ps > from_ps ? counts : uncounted;
            std::set<uint32_t> &started = sent.end_ps > from_ps ? starts : starts_before;
            const Frame &frame = *sent.frame;
            size_t size = frame.size();
            uint32_t fcs = frame[size - 4] | (frame[size - 3] << 8) | (frame[size - 2] << 16) | ((uint32_t)frame[size - 1] << 24);
            if (crc32_ethernet(frame.data(), size - 4) != fcs) {
                target[counter_index("FCS_ERRORS")]++;
                continue;
            }
            const uint8_t *header = &frame[14];
            bool good = size >= 14 + 32 + 4 && be16(&frame[12]) == 0x88b5 && be16(header) == 0xca57 &&
                        header_antenna_count(header) >= 0;
            int baselines = good ? header[22] : 0;
            good = good && baselines >= 1 && baselines <= 5 && size == 14 + 32 + 256 * (size_t)baselines + 4;
            uint32_t seq = good ? be32(header + 4) : 0;
            int index = good ? be16(header + 16) : 0;
            bool newer = !any || (seq != latest && (int32_t)(seq - latest) > 0);
            if (good && sent.wrong_antennas && newer) {
                target[counter_index("PACKETS_DROPPED")]++;
                target[counter_index("DUMPS_RECEIVED")]++;
                started.insert(seq);
                latest = seq;
                latest_packets = latest_received = 0;
                closed = false;
                any = true;
                continue;
            }
            if (!good || sent.wrong_antennas || (seq == latest && closed)) {
                target[counter_index("PACKETS_DROPPED")]++;
                continue;
            }
            if (!newer && seq != latest) {
                target[counter_index(seen.count({seq, index}) ? "DUPLICATES" : "PACKETS_DROPPED")]++;
                continue;
            }
            if (seen.count({seq, index})) {
                target[counter_index("DUPLICATES")]++;
                continue;
            }
            seen.insert({seq, index});
            target[counter_index("PACKETS")]++;
            if (newer) {
                target[counter_index("DUMPS_RECEIVED")]++;
                started.insert(seq);
                latest = seq;
                latest_packets = be16(header + 18);
                latest_received = 0;
                closed = false;
                any = true;
            }
            latest_received++;
        }
    };

    // Compare the counters with the case, counted from the last sys_clk reset
    uint32_t all_counts[COUNTERS] = {0}, expected_counts[COUNTERS] = {0};
    std::set<uint32_t> dumps_sent, dumps_after_reset;
    tally(0, all_counts, dumps_sent);
    tally(sys_reset_end_ps, expected_counts, dumps_after_reset);
    for (uint64_t at : status_frame_ps) expected_counts[counter_index("DUMPS_DROPPED")] += at > sys_reset_end_ps;
    for (uint64_t at : last_image_ps) expected_counts[counter_index("DUMPS_IMAGED")] += at > sys_reset_end_ps;
    for (auto &entry : declared.counters) expected_counts[entry.first] = entry.second;
    if (declared.overflows_missing) {
        printf("tb: %u dropped dumps got no status frame\n", drops_missing);
        if (overflows_carried > drops_missing)
            fail("%u overflows counted before the reset, but only %u dumps got no status frame", overflows_carried,
                 drops_missing);
        uint32_t after = overflows_carried > drops_missing ? 0 : drops_missing - overflows_carried;
        if (overflows_carried) printf("tb: %u of them counted before the reset, %u after it\n", overflows_carried, after);
        expected_counts[counter_index("STATUS_OVERFLOWS")] = after;
        declared.counters[counter_index("STATUS_OVERFLOWS")] = after;
    }
    if (!counters_answered) {
        checks++;
        fail("the counters were never read, no response by %.3f ms", now * 1e-9);
    } else {
        for (int index = 0; index < COUNTERS; index++) {
            checks++;
            const char *how = declared.counters.count(index) ? "declared" : "from the frames";
            printf("tb: %s reads %u, expected %u %s\n", counter_names[index], counter_value[index], expected_counts[index], how);
            if (counter_status[index] != 0)
                fail("counter %s read with status %d", counter_names[index], counter_status[index]);
            else if (counter_value[index] != expected_counts[index])
                fail("counter %s reads %u, expected %u %s", counter_names[index], counter_value[index],
                     expected_counts[index], how);
        }
    }

    // Every dump sent must be imaged, dropped or declared open
    std::set<uint32_t> accounted(open_dumps);
    for (auto &entry : expected) accounted.insert(entry.first.first);
    for (auto &entry : optional) accounted.insert(entry.first.first);
    for (auto &entry : expected_drops) accounted.insert(entry.first);
    for (uint32_t seq : dumps_sent) {
        checks++;
        if (!accounted.count(seq)) fail("dump %u was sent, and the case expects neither its images nor its drop", seq);
    }
    for (auto &entry : requests) {
        const Request &request = entry.second;
        if (request.kind == REQUEST_SILENT || !request.expect_response || request.kind == REQUEST_SETUP ||
            request.kind == REQUEST_FLOOD)
            continue;
        if (!request.answered && request.sent_at) fail("request 0x%04x never answered", request.tag);
    }
    checks += 3;
    if (corr_phy.errors || host_phy.errors) fail("%llu MDIO protocol errors", (unsigned long long)(corr_phy.errors + host_phy.errors));
    if (flash.errors) fail("%llu flash protocol errors", (unsigned long long)flash.errors);
    if (flash.protected_writes) fail("%llu writes reached a protected flash sector", (unsigned long long)flash.protected_writes);
    if (corr_phy.reads + corr_phy.writes + host_phy.reads + host_phy.writes)
        printf("tb: MDIO correlator PHY %llu reads %llu writes, host PHY %llu reads %llu writes\n",
               (unsigned long long)corr_phy.reads, (unsigned long long)corr_phy.writes,
               (unsigned long long)host_phy.reads, (unsigned long long)host_phy.writes);
    if (flash.commands)
        printf("tb: flash %llu commands, %llu programs, %llu erases\n", (unsigned long long)flash.commands,
               (unsigned long long)flash.programs, (unsigned long long)flash.erases);
    if (tx_errors_excused) printf("tb: %llu transmit frames cut by the sys_clk reset\n", (unsigned long long)tx_errors_excused);
    if (corr_sink.fcs_errors + host_sink.fcs_errors > tx_errors_excused)
        fail("transmit FCS errors %llu", (unsigned long long)(host_sink.fcs_errors + corr_sink.fcs_errors - tx_errors_excused));
    for (SdramBus *bus : {&sdram_a, &sdram_b}) {
        checks++;
        if (bus->device.violations) fail("SDRAM timing violations");
        if (bus->captures == 0) {
            printf("tb: no read data captured\n");
            continue;
        }
        printf("tb: %llu read captures, setup margin %.2f ns, hold margin %.2f ns\n",
               (unsigned long long)bus->captures, bus->min_setup * 1e-3, bus->min_hold * 1e-3);
        if (bus->unstable_captures)
            fail("%llu read captures while DQ changes", (unsigned long long)bus->unstable_captures);
        else if (bus->min_setup < options.sdram_setup_ns * 1000.0 || bus->min_hold < options.sdram_hold_ns * 1000.0)
            fail("read capture margin below %.2f ns setup or %.2f ns hold", options.sdram_setup_ns, options.sdram_hold_ns);
    }
    drop_timing.finish();
    checks += drop_timing.timed;
    for (const std::string &message : drop_timing.failures) fail("%s", message.c_str());
    if (drop_timing.timed) printf("tb: %d drops of reasons 7 and 9 timed\n", drop_timing.timed);
    if (declared.timed_drops >= 0) {
        checks++;
        if (drop_timing.timed != declared.timed_drops)
            fail("%d drops of reasons 7 and 9 timed, the case expects %d", drop_timing.timed, declared.timed_drops);
    }
    if (options.report_rates) {
        uint64_t last_packet = 0;
        for (auto &entry : dump_last_packet_ps) last_packet = std::max(last_packet, entry.second);
        rates.report(last_packet, last_image_ps.empty() ? now : last_image_ps.back(), worst_latency_ms);
    }
    checks++;
    printf("tb: SDRAM grants: %u urgent streaks ended by an ordinary grant, a waiting port passed over at most %u "
           "times within its class\n", top->grant_full_streaks, top->grant_worst_pass);
    if (top->grant_violations) fail("%u SDRAM grants broke the urgent share or the bank preference bound", top->grant_violations);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    printf("tb: simulated %.3f ms in %.0f s, %.3f ms/s\n", now * 1e-9, wall, now * 1e-9 / wall);
    printf("tb: %d passed, %d failed\n", checks - failures < 0 ? 0 : checks - failures, failures);
    top->final();
    return failures ? 1 : 0;
}
