// SDRAM subsystem smoke test
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsdram_top.h"
#include "verilated.h"
#include "sdram_model.h"

namespace {

const int kPorts = 6;
const bool kPortWrites[kPorts] = {true, false, true, false, true, false};
const bool kPortSysClock[kPorts] = {false, false, false, false, false, true};
const int64_t kSysPeriod = 8000;
const int64_t kCorePeriod = 13334;
const int kCounterBits = 24;
// A block of 64 bursts of one other port, then a round of the class
const uint64_t kPassLimit = 64;
// Read bursts of the other ports can still reach their clients after port 4's
// wdone: the three in the controller queue and the one on the pins.
const uint64_t kPassLag = 4;

struct Request {
    bool write;
    uint32_t address;
};

struct Port {
    int index = 0;
    std::deque<Request> to_send;
    std::deque<uint32_t> wdata_to_send;
    std::deque<uint32_t> expected;
    bool req_valid = false;
    Request current{};
    bool wdata_valid = false;
    uint32_t current_wdata = 0;
    int stall_percent = 0;
    uint64_t writes_accepted = 0;
    uint64_t wdone_seen = 0;
    uint64_t words_read = 0;
    uint64_t bursts_requested = 0;
    uint64_t words_given = 0;
    uint64_t word_limit = ~0ull;
    bool hold_requests = false;

    bool idle() const {
        return to_send.empty() && !req_valid && wdata_to_send.empty() && !wdata_valid &&
               expected.empty() && wdone_seen == writes_accepted;
    }
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsdram_top> top;
    std::unique_ptr<SdramModel> device[2];
    Port ports[kPorts];
    std::unordered_map<uint32_t, uint32_t> shadow;
    std::mt19937 random{12345};
    int64_t time = 0;
    int64_t next_sys = 0;
    int64_t next_core = 0;
    uint64_t sys_cycles = 0;
    int errors = 0;
    bool sys_in_reset = false;
    bool core_in_reset = false;

    uint32_t pattern(uint32_t address, int word) {
        return (address * 0x9e3779b1u) ^ (uint32_t(word) * 0x85ebca6bu) ^ random();
    }

    void error(const char* format, int port, uint64_t a, uint64_t b) {
        ++errors;
        if (errors <= 10) {
            std::fprintf(stderr, "ERROR port %d: ", port);
            std::fprintf(stderr, format, static_cast<unsigned long long>(a),
                         static_cast<unsigned long long>(b));
            std::fprintf(stderr, "\n");
        }
    }

    void fail(int port, const std::string& message) {
        ++errors;
        if (errors <= 10)
            std::fprintf(stderr, "ERROR port %d: %s\n", port, message.c_str());
    }

    void write_burst(int port, uint32_t address) {
        Port& p = ports[port];
        p.to_send.push_back({true, address});
        for (int k = 0; k < 8; ++k) {
            uint32_t value = pattern(address, k);
            p.wdata_to_send.push_back(value);
            shadow[address * 8 + k] = value;
        }
        ++p.bursts_requested;
    }

    void read_burst(int port, uint32_t address) {
        Port& p = ports[port];
        p.to_send.push_back({false, address});
        for (int k = 0; k < 8; ++k) {
            auto found = shadow.find(address * 8 + k);
            p.expected.push_back(found == shadow.end() ? 0 : found->second);
        }
        ++p.bursts_requested;
    }

    static void set_field(uint32_t* words, int lsb, int width, uint32_t value) {
        for (int bit = 0; bit < width; ++bit) {
            int position = lsb + bit;
            uint32_t mask = 1u << (position % 32);
            if (value >> bit & 1)
                words[position / 32] |= mask;
            else
                words[position / 32] &= ~mask;
        }
    }

    static uint32_t get_field(const uint32_t* words, int lsb) { return words[lsb / 32]; }

    // Unpack one status counter of kCounterBits bits
    static uint32_t counter(const uint32_t* words, int index) {
        uint32_t value = 0;
        for (int bit = 0; bit < kCounterBits; ++bit) {
            int position = index * kCounterBits + bit;
            value |= (words[position / 32] >> (position % 32) & 1u) << bit;
        }
        return value;
    }

    void drive_port(int port) {
        Port& p = ports[port];
        uint32_t req_addr[4];
        uint32_t wdata[6];
        std::memcpy(req_addr, top->req_addr.data(), sizeof(req_addr));
        std::memcpy(wdata, top->wdata.data(), sizeof(wdata));
        set_field(req_addr, port * 21, 21, p.current.address);
        set_field(wdata, port * 32, 32, p.current_wdata);
        std::memcpy(top->req_addr.data(), req_addr, sizeof(req_addr));
        std::memcpy(top->wdata.data(), wdata, sizeof(wdata));
        top->req_valid = (top->req_valid & ~(1u << port)) | (p.req_valid ? 1u << port : 0);
        top->req_write = (top->req_write & ~(1u << port)) | (p.current.write ? 1u << port : 0);
        top->wdata_valid = (top->wdata_valid & ~(1u << port)) | (p.wdata_valid ? 1u << port : 0);
    }

    // Before the rising edge: transfers that the edge completes
    void port_before_edge(int port) {
        Port& p = ports[port];
        bool in_reset = sys_in_reset || (core_in_reset && !kPortSysClock[port]);
        if (in_reset && ((top->req_ready >> port & 1) || (top->wdata_ready >> port & 1) ||
                         (top->port_ready >> port & 1)))
            fail(port, "ready at sys cycle " + std::to_string(sys_cycles) + " while the logic behind it is in reset");
        if (p.req_valid && (top->req_ready >> port & 1)) {
            if (p.current.write)
                ++p.writes_accepted;
            p.req_valid = false;
        }
        if (p.wdata_valid && (top->wdata_ready >> port & 1)) {
            p.wdata_valid = false;
            ++p.words_given;
        }
    }

    // After the rising edge: outputs of the cycle and new inputs
    void port_after_edge(int port) {
        Port& p = ports[port];
        if (top->rdata_valid >> port & 1) {
            uint32_t words[6];
            std::memcpy(words, top->rdata.data(), sizeof(words));
            uint32_t value = get_field(words, port * 32);
            if (p.expected.empty()) {
                error("read data 0x%llx with no read outstanding%llx", port, value, 0);
            } else {
                if (value != p.expected.front())
                    error("read data 0x%llx, expected 0x%llx", port, value, p.expected.front());
                p.expected.pop_front();
            }
            ++p.words_read;
        }
        if (top->wdone >> port & 1) {
            ++p.wdone_seen;
            if (p.wdone_seen > p.writes_accepted)
                error("wdone %llu for %llu accepted writes", port, p.wdone_seen, p.writes_accepted);
        }
        if (!p.req_valid && !p.to_send.empty() && !p.hold_requests && int(random() % 100) >= p.stall_percent) {
            p.current = p.to_send.front();
            p.to_send.pop_front();
            p.req_valid = true;
        }
        if (!p.wdata_valid && !p.wdata_to_send.empty() && p.words_given < p.word_limit &&
            int(random() % 100) >= p.stall_percent) {
            p.current_wdata = p.wdata_to_send.front();
            p.wdata_to_send.pop_front();
            p.wdata_valid = true;
        }
        drive_port(port);
    }

    SdramPins pins(int device) {
        SdramPins pins;
        if (device == 0) {
            pins.cke = top->sdram_a_cke;
            pins.cs_n = top->sdram_a_cs_n;
            pins.ras_n = top->sdram_a_ras_n;
            pins.cas_n = top->sdram_a_cas_n;
            pins.we_n = top->sdram_a_we_n;
            pins.ba = top->sdram_a_ba;
            pins.addr = top->sdram_a_addr;
            pins.dqm = top->sdram_a_dqm;
            pins.dq_out = top->sdram_a_dq_out;
            pins.dq_oe = top->sdram_a_dq_oe != 0;
        } else {
            pins.cke = top->sdram_b_cke;
            pins.cs_n = top->sdram_b_cs_n;
            pins.ras_n = top->sdram_b_ras_n;
            pins.cas_n = top->sdram_b_cas_n;
            pins.we_n = top->sdram_b_we_n;
            pins.ba = top->sdram_b_ba;
            pins.addr = top->sdram_b_addr;
            pins.dqm = top->sdram_b_dqm;
            pins.dq_out = top->sdram_b_dq_out;
            pins.dq_oe = top->sdram_b_dq_oe != 0;
        }
        return pins;
    }

    // Run one clock edge of whichever domain comes next
    void step() {
        int64_t next = std::min(next_sys, next_core);
        time = next;
        if (next_sys == next && (next_sys / (kSysPeriod / 2)) % 2 == 0) {
            for (int port = 0; port < kPorts; ++port)
                if (kPortSysClock[port])
                    port_before_edge(port);
        }
        if (next_core == next && (next_core / (kCorePeriod / 2)) % 2 == 0) {
            for (int port = 0; port < kPorts; ++port)
                if (!kPortSysClock[port])
                    port_before_edge(port);
        }

        bool sys_rise = false;
        bool core_rise = false;
        if (next_sys == next) {
            bool rising = (next_sys / (kSysPeriod / 2)) % 2 == 0;
            top->sys_clk = rising;
            top->sdram_capture_clk = !rising;
            sys_rise = rising;
            next_sys += kSysPeriod / 2;
        }
        if (next_core == next) {
            bool rising = (next_core / (kCorePeriod / 2)) % 2 == 0;
            top->core_clk = rising;
            core_rise = rising;
            next_core += kCorePeriod / 2;
        }
        top->eval();

        if (sys_rise) {
            ++sys_cycles;
            for (int d = 0; d < 2; ++d) {
                device[d]->cycle(pins(d));
                uint32_t value = device[d]->driving() ? device[d]->dq() : 0xa5a5a5a5u;
                if (d == 0)
                    top->sdram_a_dq_in = value;
                else
                    top->sdram_b_dq_in = value;
            }
            for (int port = 0; port < kPorts; ++port)
                if (kPortSysClock[port])
                    port_after_edge(port);
        }
        if (core_rise) {
            for (int port = 0; port < kPorts; ++port)
                if (!kPortSysClock[port])
                    port_after_edge(port);
        }
        top->eval();
    }

    void run_sys_cycles(uint64_t cycles) {
        uint64_t end = sys_cycles + cycles;
        while (sys_cycles < end)
            step();
    }

    bool wait_idle(uint64_t limit, const char* phase) {
        uint64_t end = sys_cycles + limit;
        while (sys_cycles < end) {
            step();
            bool idle = true;
            for (auto& p : ports)
                idle = idle && p.idle();
            if (idle) {
                run_sys_cycles(50);
                return true;
            }
        }
        ++errors;
        std::fprintf(stderr, "ERROR %s: not finished after %llu cycles\n", phase,
                     static_cast<unsigned long long>(limit));
        for (auto& p : ports)
            std::fprintf(stderr, "  port %d: to send %zu, expected words %zu, wdone %llu of %llu\n",
                         p.index, p.to_send.size(), p.expected.size(),
                         static_cast<unsigned long long>(p.wdone_seen),
                         static_cast<unsigned long long>(p.writes_accepted));
        return false;
    }

    bool wait_ready(uint64_t limit) {
        uint64_t end = sys_cycles + limit;
        while (sys_cycles < end) {
            step();
            if (top->port_ready == 0x3f)
                return true;
        }
        return false;
    }

    // Put the next queued request on the port at once, in the current cycle
    void present_now(int port) {
        Port& p = ports[port];
        p.current = p.to_send.front();
        p.to_send.pop_front();
        p.req_valid = true;
        drive_port(port);
    }

    // Burst address from a block number and a burst within the block
    static uint32_t burst_address(uint32_t block, uint32_t burst) { return block << 6 | burst; }
};

int check(bool ok, const char* name, int& passed, int& failed) {
    std::printf("%s: %s\n", ok ? "PASS" : "FAIL", name);
    std::fflush(stdout);
    (ok ? passed : failed)++;
    return ok;
}

}  // namespace

int main(int argc, char** argv) {
    int model_rcd = 3;
    int init_wait = 2000;
    bool corrupt = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--model-trcd") && i + 1 < argc)
            model_rcd = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--corrupt"))
            corrupt = true;
    }

    Bench bench;
    bench.context.reset(new VerilatedContext);
    bench.top.reset(new Vsdram_top(bench.context.get()));
    SdramTiming timing;
    timing.rcd = model_rcd;
    timing.init_wait = init_wait;
    bench.device[0].reset(new SdramModel("A", timing));
    bench.device[1].reset(new SdramModel("B", timing));
    for (int port = 0; port < kPorts; ++port)
        bench.ports[port].index = port;
    auto& top = bench.top;
    int passed = 0;
    int failed = 0;

    // Reset both domains
    std::printf("reset and power-up sequence\n");
    top->eval();
    top->sys_reset = 1;
    top->core_reset = 1;
    bench.run_sys_cycles(10);
    top->sys_reset = 0;
    top->core_reset = 0;
    check(bench.wait_ready(init_wait + 2000) && top->status_init_done == 3,
          "ports ready after the power-up sequence", passed, failed);
    std::printf("  ready at sys cycle %llu\n", static_cast<unsigned long long>(bench.sys_cycles));

    // Write scattered bursts from the three write ports
    std::printf("scattered writes from ports 0, 2, 4\n");
    std::vector<uint32_t> written[kPorts];
    for (int port : {0, 2, 4}) {
        bench.ports[port].stall_percent = 20;
        for (int n = 0; n < 64; ++n) {
            uint32_t block = (bench.random() % 4096) * 3 + uint32_t(port / 2);
            uint32_t address = Bench::burst_address(block, bench.random() % 64);
            if (std::find(written[port].begin(), written[port].end(), address) != written[port].end())
                continue;
            bench.write_burst(port, address);
            written[port].push_back(address);
        }
    }
    bool finished = bench.wait_idle(200000, "scattered writes");
    check(finished && bench.errors == 0, "every write burst got exactly one wdone", passed, failed);

    if (corrupt) {
        uint32_t address = written[0][0];
        uint32_t block = address >> 6;
        unsigned device = block & 1;
        unsigned bank = block >> 1 & 3;
        unsigned row = block >> 3;
        unsigned column = (address & 63) * 8 + 3;
        bench.device[device]->poke(bank, row, column, bench.device[device]->peek(bank, row, column) ^ 1);
        std::printf("  corrupted one word of device %c\n", device ? 'B' : 'A');
    }

    // Read them back through the read ports in a shuffled order
    std::printf("read back through ports 1, 3, 5\n");
    int before = bench.errors;
    for (int port : {1, 3, 5}) {
        bench.ports[port].stall_percent = 10;
        std::vector<uint32_t> order = written[port - 1];
        std::shuffle(order.begin(), order.end(), bench.random);
        for (uint32_t address : order)
            bench.read_burst(port, address);
    }
    finished = bench.wait_idle(200000, "read back");
    check(finished && bench.errors == before, "read data and order match on every port", passed, failed);

    // Streams on every port at once, alternating devices block by block
    std::printf("streaming traffic on all six ports\n");
    for (auto& p : bench.ports)
        p.stall_percent = 0;
    uint64_t start_cycle = bench.sys_cycles;
    uint64_t start_bursts = 0;
    for (auto& device : bench.device)
        start_bursts += device->reads + device->writes;
    const uint32_t stream_blocks = 6;
    for (uint32_t b = 0; b < stream_blocks; ++b) {
        for (uint32_t burst = 0; burst < 64; ++burst) {
            bench.write_burst(0, Bench::burst_address(20000 + b, burst));
            bench.write_burst(2, Bench::burst_address(20480 + b * 7, burst));
            bench.write_burst(4, Bench::burst_address(24576 + b * 5, burst));
            bench.read_burst(1, Bench::burst_address(1000 + b * 3, burst));
            bench.read_burst(3, Bench::burst_address(30000 + b, burst));
            bench.read_burst(5, Bench::burst_address(25000 + b * 9, burst));
        }
    }
    before = bench.errors;
    finished = bench.wait_idle(400000, "streaming");
    uint64_t cycles = bench.sys_cycles - start_cycle - 50;
    uint64_t bursts = 0;
    for (auto& device : bench.device)
        bursts += device->reads + device->writes;
    bursts -= start_bursts;
    check(finished && bench.errors == before, "streaming data, order and wdone", passed, failed);
    std::printf("  %llu bursts in %llu sys cycles: %.3f bursts per cycle over two devices, "
                "bus efficiency %.1f%%\n",
                static_cast<unsigned long long>(bursts), static_cast<unsigned long long>(cycles),
                double(bursts) / double(cycles), 100.0 * 8.0 * double(bursts) / (2.0 * double(cycles)));
    for (int port = 0; port < kPorts; ++port) {
        std::printf("  port %d: %u bursts, %u busy cycles\n", port,
                    Bench::counter(top->status_port_bursts.data(), port),
                    Bench::counter(top->status_port_busy.data(), port));
    }

    // Load device A alone with both urgent writers, two ordinary readers and the
    // image writer. The urgent ports keep their class busy, so every ordinary grant
    // follows an urgent streak, and port 4 must still be served within its bound.
    std::printf("ordinary port 4 against ports 0, 1, 2 and 3 on device A\n");
    before = bench.errors;
    for (uint32_t k = 0; k < 8; ++k) {
        for (uint32_t burst = 0; burst < 64; ++burst) {
            bench.write_burst(0, Bench::burst_address(8000 + 2 * k, burst));
            bench.write_burst(2, Bench::burst_address(8400 + 2 * k, burst));
            bench.write_burst(0, Bench::burst_address(8016 + 2 * k, burst));
            bench.write_burst(2, Bench::burst_address(8416 + 2 * k, burst));
            if (k < 4) {
                bench.read_burst(1, Bench::burst_address(8800 + 2 * k, burst));
                bench.read_burst(3, Bench::burst_address(9200 + 2 * k, burst));
                bench.write_burst(4, Bench::burst_address(9600 + 2 * k, burst));
            }
        }
    }
    {
        const uint64_t pass_bound = kPassLimit + 3 + kPassLag;
        uint64_t worst = 0;
        uint64_t wdone_last = bench.ports[4].wdone_seen;
        uint64_t reads_mark = bench.ports[1].words_read + bench.ports[3].words_read;
        uint64_t end = bench.sys_cycles + 400000;
        bool idle = false;
        while (!idle && bench.sys_cycles < end) {
            bench.step();
            Port& image = bench.ports[4];
            uint64_t reads = bench.ports[1].words_read + bench.ports[3].words_read;
            if (image.wdone_seen != wdone_last || image.idle()) {
                wdone_last = image.wdone_seen;
                reads_mark = reads;
            }
            worst = std::max(worst, (reads - reads_mark) / 8);
            idle = true;
            for (auto& p : bench.ports)
                idle = idle && p.idle();
        }
        if (!idle)
            bench.wait_idle(1, "port 4 against the urgent streaks");
        std::printf("  at most %llu bursts of ports 1 and 3 between two writes of port 4, bound %llu\n",
                    static_cast<unsigned long long>(worst), static_cast<unsigned long long>(pass_bound));
        check(idle && bench.errors == before && worst <= pass_bound,
              "port 4 passed over within its bound while the urgent class is busy", passed, failed);
    }

    // Stop the data of a second write to the same device 1 to 7 words short while
    // the first is copied. The last word of the first burst and seven of the second
    // make a full burst level, which must not release the second burst.
    std::printf("back-to-back writes to one device with the second burst 1 to 7 words short\n");
    before = bench.errors;
    finished = true;
    std::vector<uint32_t> short_bursts;
    for (uint32_t words = 1; words < 8; ++words) {
        Port& writer = bench.ports[0];
        for (uint32_t n = 0; n < 3; ++n) {
            uint32_t address = Bench::burst_address(26000 + 2 * words, n);
            bench.write_burst(0, address);
            short_bursts.push_back(address);
        }
        writer.word_limit = writer.words_given + 8 + words;
        writer.hold_requests = true;
        bench.run_sys_cycles(100);
        writer.hold_requests = false;
        bench.run_sys_cycles(400);
        writer.word_limit = ~0ull;
        finished = bench.wait_idle(5000, "short burst") && finished;
    }
    for (uint32_t address : short_bursts)
        bench.read_burst(1, address);
    finished = bench.wait_idle(20000, "short burst read back") && finished;
    check(finished && bench.errors == before, "a burst short of data waits for its words", passed, failed);

    // Core reset with requests outstanding, then access in the first ready cycle
    std::printf("core reset in mid-traffic\n");
    uint64_t writes_before = bench.device[0]->writes + bench.device[1]->writes;
    uint64_t accepted_writes = 0;
    for (int port = 0; port < 5; ++port)
        accepted_writes -= bench.ports[port].writes_accepted;
    for (uint32_t burst = 0; burst < 64; ++burst) {
        bench.write_burst(0, Bench::burst_address(21000, burst));
        bench.read_burst(1, Bench::burst_address(20000, burst));
        bench.read_burst(3, Bench::burst_address(20001, burst));
    }
    bench.run_sys_cycles(300);
    {
        size_t queued = 0;
        size_t words = 0;
        uint64_t completions = 0;
        for (int port = 0; port < 5; ++port) {
            queued += bench.ports[port].to_send.size();
            words += bench.ports[port].expected.size();
            completions += bench.ports[port].writes_accepted - bench.ports[port].wdone_seen;
        }
        std::printf("  reset with %zu requests queued, %zu read words and %llu write completions due\n",
                    queued, words, static_cast<unsigned long long>(completions));
    }
    for (int port = 0; port < 5; ++port)
        accepted_writes += bench.ports[port].writes_accepted;
    top->core_reset = 1;
    top->eval();
    bench.core_in_reset = true;
    for (int port = 0; port < 5; ++port) {
        bench.ports[port] = Port();
        bench.ports[port].index = port;
        bench.drive_port(port);
    }
    bench.run_sys_cycles(20);
    top->core_reset = 0;
    bench.core_in_reset = false;
    before = bench.errors;
    bool ready = false;
    for (int n = 0; n < 20000 && !ready; ++n) {
        bench.step();
        ready = (top->port_ready & 0x1f) == 0x1f;
    }
    uint64_t writes_issued = bench.device[0]->writes + bench.device[1]->writes - writes_before;
    std::printf("  %llu write bursts issued before the ports were ready, %llu accepted\n",
                static_cast<unsigned long long>(writes_issued), static_cast<unsigned long long>(accepted_writes));
    check(ready && writes_issued >= accepted_writes, "core ports ready again after every accepted write",
          passed, failed);
    // queue requests so that they are presented in the first ready cycle
    bench.write_burst(0, Bench::burst_address(22000, 0));
    bench.read_burst(1, Bench::burst_address(20000, 5));
    bench.present_now(0);
    bench.present_now(1);
    finished = bench.wait_idle(20000, "after core reset");
    bench.read_burst(3, Bench::burst_address(22000, 0));
    finished = finished && bench.wait_idle(20000, "read after core reset");
    check(finished && bench.errors == before, "no stale data after a core reset", passed, failed);

    // Sys reset reinitialises the devices
    std::printf("sys reset in mid-traffic\n");
    for (uint32_t burst = 0; burst < 32; ++burst) {
        bench.read_burst(5, Bench::burst_address(20000, burst));
        bench.read_burst(1, Bench::burst_address(20002, burst));
    }
    bench.run_sys_cycles(200);
    top->sys_reset = 1;
    top->eval();
    bench.sys_in_reset = true;
    for (auto& device : bench.device)
        device->controller_reset();
    for (int port = 0; port < kPorts; ++port) {
        bench.ports[port] = Port();
        bench.ports[port].index = port;
        bench.drive_port(port);
    }
    // offer a transfer on every port while the reset is asserted
    before = bench.errors;
    for (int port = 0; port < kPorts; ++port) {
        if (kPortWrites[port])
            bench.write_burst(port, Bench::burst_address(23002, uint32_t(port)));
        else
            bench.read_burst(port, Bench::burst_address(20000 + uint32_t(port), 3));
        bench.present_now(port);
    }
    bench.run_sys_cycles(10);
    top->sys_reset = 0;
    bench.sys_in_reset = false;
    ready = bench.wait_ready(init_wait + 20000);
    check(ready && top->status_init_done == 3 && bench.errors == before, "ports ready after a sys reset", passed,
          failed);
    finished = bench.wait_idle(20000, "transfers offered in the reset");
    check(finished && bench.errors == before, "transfers offered in the reset served after it", passed, failed);
    bench.write_burst(2, Bench::burst_address(23001, 9));
    bench.present_now(2);
    finished = bench.wait_idle(20000, "write after sys reset");
    bench.read_burst(5, Bench::burst_address(23001, 9));
    bench.read_burst(3, Bench::burst_address(23001, 9));
    finished = finished && bench.wait_idle(20000, "read after sys reset");
    check(finished && bench.errors == before, "data after a sys reset", passed, failed);

    check(bench.device[0]->violations == 0 && bench.device[1]->violations == 0,
          "no device timing violations", passed, failed);

    std::printf("refreshes: A %llu, B %llu\n",
                static_cast<unsigned long long>(bench.device[0]->refreshes),
                static_cast<unsigned long long>(bench.device[1]->refreshes));
    std::printf("%d passed, %d failed\n", passed, failed);
    bench.top->final();
    return failed == 0 ? 0 : 1;
}
