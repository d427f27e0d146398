// SDRAM controller and arbiter unit testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsdram_top.h"
#include "Vsdram_top___024root.h"
#include "verilated.h"
#include "sdram_model.h"

namespace {

const int kPorts = 6;
const int kSysPort = 5;
const int64_t kSysPeriod = 8000;
const int64_t kCorePeriod = 13334;

struct Request {
    bool write = false;
    uint32_t address = 0;
    uint32_t data[8] = {};
};

struct Client {
    int index = 0;
    int stall_percent = 0;
    int data_stall_percent = -1;
    std::deque<Request> queue;
    std::deque<uint32_t> data_queue;
    std::deque<uint32_t> expected;
    std::deque<uint32_t> expected_address;
    std::deque<uint32_t> accepted_writes;
    bool req_valid = false;
    Request current;
    bool wdata_valid = false;
    uint32_t current_wdata = 0;
    uint64_t writes_accepted = 0;
    uint64_t wdone_seen = 0;
    uint64_t words_seen = 0;
    uint64_t reads_accepted = 0;
    bool watch_stale = false;
    bool tolerate_stale = false;
    uint64_t tolerated = 0;
    bool hold_requests = false;
    uint64_t words_given = 0;
    uint64_t word_limit = ~0ull;
    std::vector<uint32_t> done_addresses;

    bool idle() const {
        return queue.empty() && !req_valid && data_queue.empty() && !wdata_valid && expected.empty() &&
               wdone_seen >= writes_accepted;
    }
    void clear() {
        queue.clear();
        data_queue.clear();
        expected.clear();
        expected_address.clear();
        accepted_writes.clear();
        req_valid = false;
        wdata_valid = false;
        writes_accepted = wdone_seen = words_seen = reads_accepted = 0;
    }
};

struct Location {
    unsigned device, bank, row, column;
};

// Burst address a[20:0]: block a[20:6], device block[0], bank block[2:1], row block[14:3]
Location locate(uint32_t address, int word) {
    uint32_t block = address >> 6;
    return {block & 1, (block >> 1) & 3, block >> 3, ((address & 63) << 3) + unsigned(word)};
}

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsdram_top> top;
    std::unique_ptr<SdramModel> device[2];
    Client client[kPorts];
    std::unordered_map<uint32_t, uint32_t> memory;
    std::unordered_map<uint32_t, uint32_t> origin;
    std::mt19937 random{20261220};
    int64_t next_sys = 0;
    int64_t next_core = 0;
    uint64_t sys_cycles = 0;
    uint64_t core_cycles = 0;
    int errors = 0;
    int printed = 0;
    bool devices_clocked = false;
    std::vector<std::string> violations;
    bool fault_wdone = false;
    bool core_in_reset = false;
    bool sys_in_reset = false;
    uint32_t serial = 1;
    // Command trace of both devices, for the report of a wrong burst
    struct Trace {
        uint64_t cycle;
        unsigned code, ba, addr, dqm;
        bool oe;
        uint32_t dq;
    };
    std::vector<Trace> trace[2];
    unsigned open_row[2][4] = {};
    std::unordered_map<uint64_t, uint64_t> write_cycle;

    void error(const std::string& message) {
        ++errors;
        if (++printed <= 8)
            std::printf("    mismatch: %s\n", message.c_str());
        std::fflush(stdout);
    }

    uint32_t fresh_word() { return (serial++ * 0x9E3779B1u) ^ 0x5A000000u; }

    void preload(uint32_t address) {
        for (int k = 0; k < 8; ++k) {
            uint32_t value = fresh_word();
            Location at = locate(address, k);
            device[at.device]->poke(at.bank, at.row, at.column, value);
            memory[address * 8 + k] = value;
        }
    }

    void write(int port, uint32_t address) {
        Request request;
        request.write = true;
        request.address = address;
        for (int k = 0; k < 8; ++k) {
            request.data[k] = fresh_word();
            origin[request.data[k]] = address * 8 + k;
            client[port].data_queue.push_back(request.data[k]);
        }
        client[port].queue.push_back(request);
    }

    void read(int port, uint32_t address) {
        Request request;
        request.address = address;
        client[port].queue.push_back(request);
    }

    // Pack one port into the wide vectors
    static void set_bits(uint32_t* words, int lsb, int width, uint32_t value) {
        for (int bit = 0; bit < width; ++bit) {
            int position = lsb + bit;
            uint32_t mask = 1u << (position % 32);
            if ((value >> bit) & 1)
                words[position / 32] |= mask;
            else
                words[position / 32] &= ~mask;
        }
    }

    void drive(int port) {
        Client& c = client[port];
        set_bits(top->req_addr.data(), port * 21, 21, c.current.address);
        set_bits(top->wdata.data(), port * 32, 32, c.current_wdata);
        uint32_t bit = 1u << port;
        top->req_valid = (top->req_valid & ~bit) | (c.req_valid ? bit : 0);
        top->req_write = (top->req_write & ~bit) | (c.current.write ? bit : 0);
        top->wdata_valid = (top->wdata_valid & ~bit) | (c.wdata_valid ? bit : 0);
    }

    // Take the transfers that this rising edge completes
    void before_edge(int port) {
        Client& c = client[port];
        if (c.req_valid && (top->req_ready >> port & 1) && (sys_in_reset || (core_in_reset && port != kSysPort)))
            error("port " + std::to_string(port) + " accepted a request at sys cycle " + std::to_string(sys_cycles) +
                  " while the logic behind it is in reset");
        if (c.req_valid && (top->req_ready >> port & 1)) {
            if (c.current.write) {
                ++c.writes_accepted;
                c.accepted_writes.push_back(c.current.address);
                for (int k = 0; k < 8; ++k)
                    memory[c.current.address * 8 + k] = c.current.data[k];
            } else {
                ++c.reads_accepted;
                for (int k = 0; k < 8; ++k) {
                    auto found = memory.find(c.current.address * 8 + k);
                    c.expected.push_back(found == memory.end() ? 0xDEADBEEFu : found->second);
                    c.expected_address.push_back(c.current.address * 8 + k);
                }
            }
            c.req_valid = false;
            c.watch_stale = false;
        }
        if (c.wdata_valid && (top->wdata_ready >> port & 1)) {
            c.wdata_valid = false;
            ++c.words_given;
        }
    }

    // Check the outputs of the cycle and offer the next transfers
    void after_edge(int port) {
        Client& c = client[port];
        if (top->rdata_valid >> port & 1) {
            uint32_t value = top->rdata.data()[port];
            ++c.words_seen;
            if (c.watch_stale && c.tolerate_stale && !(top->port_ready >> port & 1)) {
                ++c.tolerated;
            } else if (c.watch_stale) {
                error("port " + std::to_string(port) + " read word 0x" + hex(value) +
                      " delivered after the reset with no read outstanding");
            } else if (c.expected.empty()) {
                error("port " + std::to_string(port) + " read word 0x" + hex(value) + " with no read outstanding");
            } else {
                if (value != c.expected.front())
                    error("port " + std::to_string(port) + " word address 0x" + hex(c.expected_address.front()) +
                          " read 0x" + hex(value) + ", expected 0x" + hex(c.expected.front()));
                c.expected.pop_front();
                c.expected_address.pop_front();
            }
        }
        if (top->wdone >> port & 1) {
            if (c.watch_stale && c.tolerate_stale && !(top->port_ready >> port & 1)) {
                ++c.tolerated;
            } else if (c.watch_stale) {
                error("port " + std::to_string(port) + " wdone after the reset with no write outstanding");
            } else {
                ++c.wdone_seen;
                if (c.wdone_seen > c.writes_accepted)
                    error("port " + std::to_string(port) + " wdone " + std::to_string(c.wdone_seen) + " for " +
                          std::to_string(c.writes_accepted) + " accepted writes");
                else {
                    c.done_addresses.push_back(c.accepted_writes.front());
                    c.accepted_writes.pop_front();
                }
            }
        }
        bool ready = top->port_ready >> port & 1;
        if (!c.req_valid && !c.queue.empty() && ready && !c.hold_requests &&
            int(random() % 100) >= c.stall_percent) {
            c.current = c.queue.front();
            c.queue.pop_front();
            c.req_valid = true;
        }
        if (!c.wdata_valid && !c.data_queue.empty() && c.words_given < c.word_limit &&
            int(random() % 100) >= (c.data_stall_percent >= 0 ? c.data_stall_percent : c.stall_percent)) {
            c.current_wdata = c.data_queue.front();
            c.data_queue.pop_front();
            c.wdata_valid = true;
        }
        drive(port);
    }

    static std::string hex(uint32_t value) {
        char text[16];
        std::snprintf(text, sizeof(text), "%08x", value);
        return text;
    }

    SdramPins pins(int d) {
        SdramPins p;
        if (d == 0) {
            p.cke = top->sdram_a_cke; p.cs_n = top->sdram_a_cs_n; p.ras_n = top->sdram_a_ras_n;
            p.cas_n = top->sdram_a_cas_n; p.we_n = top->sdram_a_we_n; p.ba = top->sdram_a_ba;
            p.addr = top->sdram_a_addr; p.dqm = top->sdram_a_dqm; p.dq_out = top->sdram_a_dq_out;
            p.dq_oe = top->sdram_a_dq_oe != 0;
        } else {
            p.cke = top->sdram_b_cke; p.cs_n = top->sdram_b_cs_n; p.ras_n = top->sdram_b_ras_n;
            p.cas_n = top->sdram_b_cas_n; p.we_n = top->sdram_b_we_n; p.ba = top->sdram_b_ba;
            p.addr = top->sdram_b_addr; p.dqm = top->sdram_b_dqm; p.dq_out = top->sdram_b_dq_out;
            p.dq_oe = top->sdram_b_dq_oe != 0;
        }
        return p;
    }

    // Advance to the next clock edge of either domain
    void step() {
        int64_t now = std::min(next_sys, next_core);
        bool sys_edge = next_sys == now;
        bool core_edge = next_core == now;
        bool sys_rise = sys_edge && (next_sys / (kSysPeriod / 2)) % 2 == 0;
        bool core_rise = core_edge && (next_core / (kCorePeriod / 2)) % 2 == 0;

        if (sys_rise)
            before_edge(kSysPort);
        if (core_rise)
            for (int port = 0; port < kSysPort; ++port)
                before_edge(port);

        if (sys_edge) {
            top->sys_clk = sys_rise;
            top->sdram_capture_clk = !sys_rise;
            next_sys += kSysPeriod / 2;
        }
        if (core_edge) {
            top->core_clk = core_rise;
            next_core += kCorePeriod / 2;
        }
        top->eval();

        if (sys_rise) {
            ++sys_cycles;
            for (int d = 0; d < 2 && devices_clocked; ++d) {
                SdramPins p = pins(d);
                unsigned code = p.cs_n ? 8 : ((p.ras_n ? 4u : 0u) | (p.cas_n ? 2u : 0u) | (p.we_n ? 1u : 0u));
                trace[d].push_back({sys_cycles, code, p.ba, p.addr, p.dqm, p.dq_oe, p.dq_out});
                if (code == 3) open_row[d][p.ba] = p.addr;
                if (code == 4)
                    write_cycle[write_key(d, p.ba, open_row[d][p.ba], p.addr & 511)] = sys_cycles;
                device[d]->cycle(p);
                uint32_t value = device[d]->driving() ? device[d]->dq() : 0xA5A5A5A5u;
                if (d == 0)
                    top->sdram_a_dq_in = value;
                else
                    top->sdram_b_dq_in = value;
            }
            if (sys_in_reset && (top->port_ready & 0x3F))
                error("port_ready 0x" + hex(top->port_ready) + " req_ready 0x" + hex(top->req_ready) +
                      " at sys cycle " + std::to_string(sys_cycles) + " while sys_clk is in reset");
            after_edge(kSysPort);
        }
        if (core_rise) {
            ++core_cycles;
            if (core_in_reset && (top->port_ready & 0x1F))
                error("a core port_ready high while core_clk is in reset");
            for (int port = 0; port < kSysPort; ++port)
                after_edge(port);
        }
        top->eval();
    }

    void run(uint64_t cycles) {
        uint64_t end = sys_cycles + cycles;
        while (sys_cycles < end)
            step();
    }

    bool drain(uint64_t limit, const char* phase) {
        uint64_t end = sys_cycles + limit;
        while (sys_cycles < end) {
            step();
            bool idle = true;
            for (auto& c : client)
                idle = idle && c.idle();
            if (idle) {
                run(40);
                return true;
            }
        }
        error(std::string(phase) + ": traffic not finished after " + std::to_string(limit) + " cycles");
        for (auto& c : client)
            std::printf("      port %d: queued %zu, write words queued %zu%s, words expected %zu, wdone %llu of %llu\n",
                        c.index, c.queue.size(), c.data_queue.size(), c.wdata_valid ? " and one offered" : "",
                        c.expected.size(), (unsigned long long)c.wdone_seen, (unsigned long long)c.writes_accepted);
        return false;
    }

    bool wait_ready(uint32_t mask, uint64_t limit) {
        uint64_t end = sys_cycles + limit;
        while (sys_cycles < end) {
            step();
            if ((top->port_ready & mask) == mask)
                return true;
        }
        return false;
    }

    // Compare written bursts with the device and name where a wrong word came from
    int compare_device(const std::vector<uint32_t>& addresses) {
        int wrong_bursts = 0;
        for (uint32_t address : addresses) {
            std::string words;
            bool wrong = false;
            for (int k = 0; k < 8; ++k) {
                Location at = locate(address, k);
                uint32_t value = device[at.device]->peek(at.bank, at.row, at.column);
                auto expected = memory.find(address * 8 + k);
                bool differs = expected != memory.end() && value != expected->second;
                words += " " + hex(value) + (differs ? "*" : "");
                if (differs && origin.count(value))
                    words += "(burst 0x" + hex(origin[value] / 8) + " word " + std::to_string(origin[value] % 8) + ")";
                wrong = wrong || differs;
            }
            if (wrong && ++wrong_bursts <= 3)
                error("written burst 0x" + hex(address) + " holds" + words);
        }
        if (wrong_bursts)
            std::printf("    %d written bursts differ in the device\n", wrong_bursts);
        return wrong_bursts;
    }

    // Print the commands around the WRITE of the first burst that differs in the device
    void show_write(const std::vector<uint32_t>& addresses) {
        static const char* names[] = {"LMR", "REF", "PRE", "ACT", "WRITE", "READ", "BST", "NOP", "-"};
        for (uint32_t address : addresses) {
            bool differs = false;
            for (int k = 0; k < 8; ++k) {
                Location at = locate(address, k);
                auto expected = memory.find(address * 8 + k);
                differs = differs || (expected != memory.end() &&
                                      device[at.device]->peek(at.bank, at.row, at.column) != expected->second);
            }
            if (!differs)
                continue;
            Location at = locate(address, 0);
            uint64_t key = write_key(at.device, at.bank, at.row, at.column);
            uint64_t when = write_cycle.count(key) ? write_cycle[key] : 0;
            std::printf("    first differing burst 0x%x (device %u bank %u row %u column %u), "
                        "WRITE at sys cycle %llu:\n",
                        address, at.device, at.bank, at.row, at.column, (unsigned long long)when);
            for (auto& t : trace[at.device])
                if (t.cycle + 24 >= when && t.cycle <= when + 10)
                    std::printf("      %llu %s ba %u addr %03x dqm %x oe %d dq %08x\n", (unsigned long long)t.cycle,
                                names[t.code], t.ba, t.addr, t.dqm, t.oe, t.dq);
            return;
        }
    }

    static uint64_t write_key(unsigned d, unsigned bank, unsigned row, unsigned column) {
        return (uint64_t(d) << 40) | (uint64_t(bank) << 36) | (uint64_t(row) << 12) | column;
    }

    bool wdone_balanced(const char* phase) {
        bool ok = true;
        for (auto& c : client) {
            uint64_t expected = c.writes_accepted + (fault_wdone && c.index == 0 ? 1 : 0);
            if (c.wdone_seen != expected) {
                error(std::string(phase) + ": port " + std::to_string(c.index) + " wdone " +
                      std::to_string(c.wdone_seen) + " for " + std::to_string(expected) + " writes");
                ok = false;
            }
        }
        return ok;
    }
};

uint32_t burst(uint32_t block, uint32_t column) { return block << 6 | column; }

struct Tally {
    int passed = 0;
    int failed = 0;
    void result(Bench& bench, int errors_before, bool ok, const char* name) {
        bench.printed = 0;
        ok = ok && bench.errors == errors_before && bench.violations.empty();
        for (auto& v : bench.violations)
            std::printf("    timing violation: %s\n", v.c_str());
        bench.violations.clear();
        std::printf("  %s: %s\n", ok ? "PASS" : "FAIL", name);
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
};

}  // namespace

int main(int argc, char** argv) {
    std::set<std::string> faults;
    for (int i = 1; i < argc; ++i)
        if (!std::strcmp(argv[i], "--fault") && i + 1 < argc)
            faults.insert(argv[++i]);
    const int init_wait = 2000;

    Bench bench;
    bench.context.reset(new VerilatedContext);
    bench.top.reset(new Vsdram_top(bench.context.get()));
    SdramTiming timing;
    timing.init_wait = init_wait;
    if (faults.count("trcd"))
        timing.rcd += 3;
    if (faults.count("refresh"))
        timing.refresh_gap = 1500;
    bench.fault_wdone = faults.count("wdone") != 0;
    for (int d = 0; d < 2; ++d) {
        bench.device[d].reset(new SdramModel(d ? "B" : "A", timing));
        bench.device[d]->on_violation = [&bench, d](const std::string& what) {
            if (bench.violations.size() < 8)
                bench.violations.push_back(std::string(d ? "B: " : "A: ") + what);
        };
    }
    for (int port = 0; port < kPorts; ++port)
        bench.client[port].index = port;
    auto& top = bench.top;
    Tally tally;

    // Power-up with a request held from the first cycle after reset
    std::printf("check: power-up, read offered on port 5 and write on port 0 from the first cycle after reset\n");
    int before = bench.errors;
    top->eval();
    top->sys_reset = 1;
    top->core_reset = 1;
    top->eval();
    bench.sys_in_reset = bench.core_in_reset = true;

    // Keep the devices unclocked until the reset has reached the pins, as during configuration
    bench.run(12);
    bench.devices_clocked = true;
    bench.run(4);
    top->sys_reset = 0;
    top->core_reset = 0;
    bench.sys_in_reset = bench.core_in_reset = false;
    bench.preload(burst(100, 0));
    bench.write(0, burst(101, 1));
    bench.read(kSysPort, burst(100, 0));
    for (int port : {0, kSysPort}) {
        Client& c = bench.client[port];
        c.current = c.queue.front();
        c.queue.pop_front();
        c.req_valid = true;
        bench.drive(port);
    }
    bool ok = bench.wait_ready(0x3F, init_wait + 3000);
    std::printf("    ports ready at sys cycle %llu\n", (unsigned long long)bench.sys_cycles);
    ok = bench.drain(20000, "power-up") && ok;
    ok = bench.wdone_balanced("power-up") && ok;
    tally.result(bench, before, ok, "first access after power-up served");

    // Address map against the device contents
    std::printf("check: burst address map (device block[0], bank block[2:1], row block[14:3]) and per-port "
                "read order across both devices\n");
    before = bench.errors;
    std::vector<uint32_t> mapped;
    for (uint32_t block : {0u, 1u, 2u, 5u, 7u, 8u, 4095u, 20480u, 24577u, 32767u})
        for (uint32_t column : {0u, 1u, 31u, 63u})
            mapped.push_back(burst(block, column));
    for (uint32_t address : mapped)
        bench.preload(address);
    for (int port : {1, 3, 5}) {
        std::vector<uint32_t> order = mapped;
        std::shuffle(order.begin(), order.end(), bench.random);
        for (uint32_t address : order)
            bench.read(port, address);
        bench.client[port].stall_percent = 15;
    }
    ok = bench.drain(60000, "address map");
    tally.result(bench, before, ok, "reads return the mapped device words in request order");

    // Writes land where the map says
    std::printf("check: write bursts from ports 0, 2, 4 land at the mapped device words, one wdone each\n");
    before = bench.errors;
    std::vector<uint32_t> written;
    for (int port : {0, 2, 4}) {
        bench.client[port].stall_percent = 20;
        for (int n = 0; n < 24; ++n) {
            uint32_t address = burst(uint32_t(bench.random() % 32768), uint32_t(bench.random() % 64));
            if (std::find(written.begin(), written.end(), address) != written.end())
                continue;
            written.push_back(address);
            bench.write(port, address);
        }
    }
    ok = bench.drain(60000, "writes");
    ok = bench.wdone_balanced("writes") && ok;
    if (faults.count("corrupt")) {
        Location at = locate(written[3], 5);
        bench.device[at.device]->poke(at.bank, at.row, at.column,
                                      bench.device[at.device]->peek(at.bank, at.row, at.column) ^ 0x100);
        std::printf("    fault: one device word flipped after the write\n");
    }
    for (uint32_t address : written)
        for (int k = 0; k < 8; ++k) {
            Location at = locate(address, k);
            uint32_t value = bench.device[at.device]->peek(at.bank, at.row, at.column);
            if (value != bench.memory[address * 8 + k]) {
                bench.error("device word of burst 0x" + Bench::hex(address) + " word " + std::to_string(k) +
                            " is 0x" + Bench::hex(value) + ", expected 0x" + Bench::hex(bench.memory[address * 8 + k]));
                ok = false;
            }
        }
    tally.result(bench, before, ok, "write data in the device at the mapped location");

    // A read on another port right after wdone sees the new data
    std::printf("check: a read through another port issued on the cycle after wdone returns the new data "
                "(dump_buffers 2 counterexample, SDRAM side)\n");
    before = bench.errors;
    for (auto& c : bench.client) {
        c.stall_percent = 0;
        c.done_addresses.clear();
    }
    const int pairs[3][2] = {{0, 1}, {2, 3}, {4, 5}};
    std::vector<uint32_t> pending[kPorts];
    for (auto& pair : pairs)
        for (int n = 0; n < 40; ++n) {
            uint32_t address = burst(uint32_t(bench.random() % 32768), uint32_t(bench.random() % 64));
            bench.preload(address);
            bench.write(pair[0], address);
        }
    // Load the read ports with other traffic so that the arbiter is busy
    for (int n = 0; n < 40; ++n)
        for (int port : {1, 3}) {
            uint32_t address = burst(uint32_t(bench.random() % 32768), uint32_t(bench.random() % 64));
            bench.preload(address);
            bench.read(port, address);
        }
    uint64_t end = bench.sys_cycles + 80000;
    size_t followed = 0;
    while (bench.sys_cycles < end) {
        bench.step();
        for (auto& pair : pairs) {
            Client& writer = bench.client[pair[0]];
            while (!writer.done_addresses.empty()) {
                Client& reader = bench.client[pair[1]];
                Request request;
                request.address = writer.done_addresses.front();
                writer.done_addresses.erase(writer.done_addresses.begin());
                reader.queue.push_front(request);
                ++followed;
            }
        }
        bool idle = true;
        for (auto& c : bench.client)
            idle = idle && c.idle();
        if (idle)
            break;
    }
    std::printf("    %zu reads followed their write's wdone\n", followed);
    ok = bench.drain(20000, "read after wdone") && followed == 120;
    ok = bench.wdone_balanced("read after wdone") && ok;
    tally.result(bench, before, ok, "read after wdone returns the written data");

    // Write requests that run ahead of their data
    std::printf("check: port 0 write requests alternating between devices A and B, offered back to back "
                "while the data words lag behind\n");
    before = bench.errors;
    std::vector<uint32_t> lagging;
    bench.client[0].stall_percent = 0;
    bench.client[0].data_stall_percent = 70;
    for (int n = 0; n < 160; ++n) {
        uint32_t address = burst(1200 + uint32_t(n % 2) + uint32_t(n / 128) * 2, uint32_t((n / 2) % 64));
        bench.write(0, address);
        lagging.push_back(address);
    }
    ok = bench.drain(60000, "lagging data");
    ok = bench.wdone_balanced("lagging data") && ok;
    int lagging_wrong = bench.compare_device(lagging);
    bench.client[0].data_stall_percent = -1;
    tally.result(bench, before, ok && lagging_wrong == 0, "writes with lagging data land intact");

    // One port writing to both devices in turn
    std::printf("check: port 0 alone writes bursts that alternate between devices A and B, 30 %% stalls\n");
    before = bench.errors;
    std::vector<uint32_t> alternating;
    bench.client[0].stall_percent = 30;
    for (int n = 0; n < 256; ++n) {
        uint32_t address = burst(uint32_t(2000 + (n % 2) + (n / 64) * 8), uint32_t((n / 2) % 64));
        bench.write(0, address);
        alternating.push_back(address);
    }
    ok = bench.drain(60000, "alternating devices");
    ok = bench.wdone_balanced("alternating devices") && ok;
    int alternating_wrong = bench.compare_device(alternating);
    tally.result(bench, before, ok && alternating_wrong == 0, "alternating writes land intact");

    // Write data that runs ahead of its requests until the port refuses it
    std::printf("check: port 4 gets the data of 80 write bursts before any request, then the requests\n");
    before = bench.errors;
    std::vector<uint32_t> ahead;
    Client& early = bench.client[4];
    early.stall_percent = 0;
    early.hold_requests = true;
    for (int n = 0; n < 80; ++n) {
        uint32_t address = burst(uint32_t(1300 + (n / 64) * 2), uint32_t(n % 64));
        bench.write(4, address);
        ahead.push_back(address);
    }
    bench.run(2000);
    size_t taken = 640 - early.data_queue.size() - (early.wdata_valid ? 1 : 0);
    std::printf("    %zu of 640 words taken before the first request\n", taken);
    early.hold_requests = false;
    ok = bench.drain(40000, "data ahead of requests");
    ok = bench.wdone_balanced("data ahead of requests") && ok;
    int ahead_wrong = bench.compare_device(ahead);
    tally.result(bench, before, ok && ahead_wrong == 0, "a full write data FIFO loses no word");

    // An ordinary write port held back by an urgent one, so its data FIFO runs full while it drains
    std::printf("check: port 4 writes 300 bursts while port 0 streams writes and holds it back\n");
    before = bench.errors;
    std::vector<uint32_t> starved;
    bench.client[0].stall_percent = 0;
    bench.client[4].stall_percent = 0;
    for (int n = 0; n < 300; ++n) {
        bench.write(0, burst(uint32_t(3000 + n / 64), uint32_t(n % 64)));
        uint32_t address = burst(uint32_t(3100 + n / 64), uint32_t(n % 64));
        bench.write(4, address);
        starved.push_back(address);
    }
    ok = bench.drain(80000, "starved writer");
    ok = bench.wdone_balanced("starved writer") && ok;
    int starved_wrong = bench.compare_device(starved);
    tally.result(bench, before, ok && starved_wrong == 0, "a held-back write port loses no word");

    // One port writing random bursts a few at a time, with random stalls on requests and data
    std::printf("check: port 0 alone writes 300 bursts to random addresses a few at a time, requests and data "
                "stalled 25 %%\n");
    before = bench.errors;
    std::vector<uint32_t> scattered;
    bench.client[0].stall_percent = 25;
    while (scattered.size() < 300) {
        if (bench.client[0].queue.size() < 4) {
            uint32_t address = burst(uint32_t(bench.random() % 32768), uint32_t(bench.random() % 64));
            if (std::find(scattered.begin(), scattered.end(), address) == scattered.end()) {
                bench.write(0, address);
                scattered.push_back(address);
            }
        }
        bench.run(1 + bench.random() % 16);
    }
    ok = bench.drain(60000, "scattered writes");
    ok = bench.wdone_balanced("scattered writes") && ok;
    int scattered_wrong = bench.compare_device(scattered);
    tally.result(bench, before, ok && scattered_wrong == 0, "scattered writes with stalls land intact");

    // Give a burst's data and part of the next one, then the rest after the first burst has gone
    std::printf("check: port 0 write data stops 1 to 7 words into the next burst while the previous burst "
                "is dispatched\n");
    before = bench.errors;
    std::vector<uint32_t> partial;
    Client& split = bench.client[0];
    split.stall_percent = 0;
    for (uint64_t words = 1; words < 8; ++words) {
        for (int n = 0; n < 2; ++n) {
            uint32_t address = burst(uint32_t(1400 + 2 * words + n), uint32_t(words));
            bench.write(0, address);
            partial.push_back(address);
        }
        split.word_limit = split.words_given + 8 + words;
        bench.run(300);
        split.word_limit = ~0ull;
        bench.drain(5000, "split data");
    }
    ok = bench.wdone_balanced("split data");
    int partial_wrong = bench.compare_device(partial);
    tally.result(bench, before, ok && partial_wrong == 0, "a burst whose data arrives in two parts lands intact");

    // Addresses whose contents stay fixed for the readers
    std::vector<uint32_t> stable;
    for (int n = 0; n < 400; ++n) {
        uint32_t address = burst(24576 + uint32_t(bench.random() % 8192), uint32_t(bench.random() % 64));
        bench.preload(address);
        stable.push_back(address);
    }

    // Random traffic on all six ports across refreshes, in rounds with new stall mixes
    std::printf("check: random traffic on all six ports, up to 16 rounds of 30,000 cycles, data, order, wdone and "
                "device timing\n");
    before = bench.errors;
    uint64_t refreshes_before = bench.device[0]->refreshes + bench.device[1]->refreshes;
    uint32_t region[kPorts] = {0, 0, 8192, 0, 16384, 0};
    int wrong_bursts = 0;
    ok = true;
    for (int round = 0; round < 16 && wrong_bursts == 0; ++round) {
        for (auto& c : bench.client)
            c.stall_percent = 10 * (round % 4) + int(bench.random() % 30);
        std::vector<uint32_t> random_writes;
        uint64_t traffic_end = bench.sys_cycles + 30000;
        while (bench.sys_cycles < traffic_end) {
            for (int port = 0; port < kPorts; ++port) {
                Client& c = bench.client[port];
                if (c.queue.size() >= 4)
                    continue;
                if (port % 2 == 0) {
                    uint32_t block = region[port] + uint32_t(bench.random() % 8192);
                    uint32_t address = burst(block, uint32_t(bench.random() % 64));
                    bench.write(port, address);
                    random_writes.push_back(address);
                } else {
                    bench.read(port, stable[bench.random() % stable.size()]);
                }
            }
            bench.run(1 + bench.random() % 16);
        }
        ok = bench.drain(40000, "random traffic") && ok;
        ok = bench.wdone_balanced("random traffic") && ok;
        wrong_bursts = bench.compare_device(random_writes);
        if (wrong_bursts) {
            std::printf("    round %d: stalls", round);
            for (auto& c : bench.client)
                std::printf(" %d %%", c.stall_percent);
            std::printf("\n");
            bench.show_write(random_writes);
        }
    }
    uint64_t refreshes = bench.device[0]->refreshes + bench.device[1]->refreshes - refreshes_before;
    std::printf("    %llu refreshes over both devices during the traffic\n", (unsigned long long)refreshes);
    ok = ok && refreshes >= 50 && wrong_bursts == 0;
    tally.result(bench, before, ok, "random traffic with refresh");

    // Reset both domains with the ports idle so that the reset tests start clean
    std::printf("  resetting both domains with no traffic\n");
    top->sys_reset = 1;
    top->core_reset = 1;
    bench.sys_in_reset = bench.core_in_reset = true;
    for (auto& device : bench.device)
        device->controller_reset();
    for (int port = 0; port < kPorts; ++port) {
        bench.client[port].clear();
        bench.client[port].stall_percent = 0;
        bench.drive(port);
    }
    bench.run(12);
    top->sys_reset = 0;
    top->core_reset = 0;
    bench.sys_in_reset = bench.core_in_reset = false;
    if (!bench.wait_ready(0x3F, init_wait + 20000))
        bench.error("ports not ready after resetting both domains");
    for (uint32_t address : stable)
        bench.preload(address);

    // Core reset with staging reads and writes outstanding
    std::printf("check: core reset with reads and writes outstanding on ports 0 to 4 (review R3 and the "
                "dump_buffers 3 counterexample), ports not ready until the accepted bursts are issued, no stale "
                "data or wdone after it, first access after it served\n");
    before = bench.errors;
    for (auto& c : bench.client)
        c.stall_percent = 0;
    std::vector<uint32_t> old_targets;
    for (int n = 0; n < 64; ++n) {
        uint32_t target = burst(600 + uint32_t(n / 8) * 2, uint32_t(n % 64));
        bench.write(0, target);
        old_targets.push_back(target);
        bench.write(2, burst(700 + uint32_t(n / 16) * 2, uint32_t(n)));
        bench.read(1, stable[n % stable.size()]);
        bench.read(3, stable[(n * 7) % stable.size()]);
        bench.read(kSysPort, stable[(n * 3) % stable.size()]);
    }
    // Hold the last write's data back so that one burst is half given at the reset
    bench.client[4].data_queue.clear();
    bench.write(4, burst(800, 0));
    bench.client[4].data_queue.resize(3);
    bench.run(250);
    std::printf("    at the reset: port 0 wdone %llu of %llu, port 1 words %llu of %llu\n",
                (unsigned long long)bench.client[0].wdone_seen, (unsigned long long)bench.client[0].writes_accepted,
                (unsigned long long)bench.client[1].words_seen,
                (unsigned long long)bench.client[1].reads_accepted * 8);
    uint64_t outstanding = 0;
    for (int port : {0, 2})
        outstanding += bench.client[port].writes_accepted - bench.client[port].wdone_seen;
    uint64_t issued_before = bench.device[0]->writes + bench.device[1]->writes;
    top->core_reset = 1;
    bench.core_in_reset = true;
    for (int port = 0; port < kSysPort; ++port) {
        if (!faults.count("stale"))
            bench.client[port].clear();
        bench.client[port].watch_stale = !faults.count("stale");
        bench.drive(port);
    }
    bench.run(30);
    top->core_reset = 0;
    bench.core_in_reset = false;

    // Offer new transfers from the first core cycle after the reset
    std::vector<uint32_t> fresh;
    for (int n = 0; n < 8; ++n) {
        uint32_t address = burst(600 + uint32_t(n) * 2, uint32_t(n));
        fresh.push_back(address);
        bench.write(0, address);
    }
    for (int n = 0; n < 8; ++n)
        bench.read(1, stable[200 + n * 5]);
    bench.read(3, stable[300]);
    bench.write(2, burst(702, 40));
    bench.write(4, burst(800, 0));
    for (int port = 0; port < kSysPort; ++port) {
        Client& c = bench.client[port];
        if (!c.queue.empty()) {
            c.current = c.queue.front();
            c.queue.pop_front();
            c.req_valid = true;
            if (!c.data_queue.empty()) {
                c.current_wdata = c.data_queue.front();
                c.data_queue.pop_front();
                c.wdata_valid = true;
            }
            bench.drive(port);
        }
    }
    ok = bench.wait_ready(0x1F, 20000);
    uint64_t issued = bench.device[0]->writes + bench.device[1]->writes - issued_before;
    std::printf("    core ports ready again at sys cycle %llu, %llu write bursts issued since the reset for %llu "
                "accepted before it\n", (unsigned long long)bench.sys_cycles, (unsigned long long)issued,
                (unsigned long long)outstanding);
    if (issued < outstanding)
        bench.error("core ports ready before every accepted write burst was issued");
    ok = bench.drain(40000, "after core reset") && ok;
    ok = bench.wdone_balanced("after core reset") && ok;
    for (auto& c : bench.client)
        c.watch_stale = false;

    // Read back every post-reset write through another port
    for (uint32_t address : fresh)
        bench.read(3, address);
    bench.read(5, burst(800, 0));
    bench.read(5, burst(702, 40));
    ok = bench.drain(20000, "read back after core reset") && ok;
    tally.result(bench, before, ok, "core reset flushes the ports and the next transfers are correct");

    // Core resets swept across the grants of reads that wait for a full controller queue
    std::printf("check: 192 core resets, each one sys cycle later than the last, while ports 0 to 3 queue bursts "
                "for device A, a read granted after the flush has withdrawn its offer is served and discarded\n");
    before = bench.errors;
    ok = true;
    std::vector<uint32_t> device_a;
    for (uint32_t address : stable)
        if (locate(address, 0).device == 0)
            device_a.push_back(address);
    auto withdrawn = [&top]() { return uint64_t(top->rootp->sdram_top__DOT__u_arbiter__DOT__withdrawn_grants); };
    uint64_t withdrawn_before = withdrawn();
    for (int trial = 0; trial < 192 && ok; ++trial) {
        for (int n = 0; n < 16; ++n) {
            bench.read(1, device_a[(trial * 16 + n) % device_a.size()]);
            bench.read(3, device_a[(trial * 16 + n + 7) % device_a.size()]);
            bench.write(0, burst(14000 + 2 * uint32_t((trial * 16 + n) % 512), uint32_t(n)));
            bench.write(2, burst(15024 + 2 * uint32_t((trial * 16 + n) % 512), uint32_t(n)));
        }
        bench.run(120 + uint64_t(trial));
        top->core_reset = 1;
        bench.core_in_reset = true;
        for (int port = 0; port < kSysPort; ++port) {
            bench.client[port].clear();
            bench.client[port].watch_stale = true;
            bench.drive(port);
        }
        bench.run(12);
        top->core_reset = 0;
        bench.core_in_reset = false;
        if (!bench.wait_ready(0x1F, 20000)) {
            bench.error("core ports not ready again after reset " + std::to_string(trial));
            ok = false;
        }
        ok = bench.drain(20000, "swept core reset") && ok;
        ok = bench.wdone_balanced("swept core reset") && ok;
        for (auto& c : bench.client)
            c.watch_stale = false;
    }
    uint64_t withdrawn_grants = withdrawn() - withdrawn_before;
    std::printf("    %llu grants made after the offer was withdrawn\n", (unsigned long long)withdrawn_grants);
    if (withdrawn_grants == 0)
        bench.error("no grant followed a withdrawn offer, so the case did not reach the window it covers");
    tally.result(bench, before, ok, "a read granted as the flush begins is served and its data discarded");

    // Sys reset in mid-traffic
    std::printf("check: sys reset with traffic on all ports, ports not ready until the SDRAMs are "
                "initialised again, first access after it served\n");
    before = bench.errors;
    for (int n = 0; n < 32; ++n) {
        bench.write(0, burst(900, uint32_t(n)));
        bench.read(1, stable[n]);
        bench.read(kSysPort, stable[n + 40]);
    }
    bench.run(200);
    top->sys_reset = 1;
    bench.sys_in_reset = true;
    for (auto& device : bench.device)
        device->controller_reset();
    for (int port = 0; port < kPorts; ++port) {
        bench.client[port].clear();
        bench.client[port].watch_stale = true;
        bench.client[port].tolerate_stale = port != kSysPort;
        bench.drive(port);
    }

    // Offer a write and a read on core ports as soon as they report ready
    bench.write(2, burst(902, 7));
    bench.read(3, stable[350]);
    bench.run(12);
    top->sys_reset = 0;
    bench.sys_in_reset = false;
    bench.write(0, burst(901, 3));
    bench.read(kSysPort, burst(100, 0));
    for (int port : {0, kSysPort}) {
        Client& c = bench.client[port];
        c.current = c.queue.front();
        c.queue.pop_front();
        c.req_valid = true;
        bench.drive(port);
    }
    ok = bench.wait_ready(0x3F, init_wait + 20000);
    std::printf("    ports ready again at sys cycle %llu\n", (unsigned long long)bench.sys_cycles);
    ok = bench.drain(20000, "after sys reset") && ok;
    ok = bench.wdone_balanced("after sys reset") && ok;
    for (auto& c : bench.client) {
        if (c.tolerated)
            std::printf("    port %d delivered %llu words or wdone pulses of earlier requests before it was "
                        "ready again\n",
                        c.index, (unsigned long long)c.tolerated);
        c.watch_stale = false;
        c.tolerate_stale = false;
    }
    bench.read(3, burst(901, 3));
    ok = bench.drain(20000, "read back after sys reset") && ok;
    tally.result(bench, before, ok, "sys reset reinitialises and the next transfers are correct");

    std::printf("sdram: %d passed, %d failed\n", tally.passed, tally.failed);
    top->final();
    return tally.failed == 0 ? 0 : 1;
}
