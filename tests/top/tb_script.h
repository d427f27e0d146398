// Testbench script and register requests
#pragma once
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "rgmii_phy.h"

enum Domain { DOMAIN_CORE, DOMAIN_CORR, DOMAIN_HOST, DOMAIN_SYS, DOMAINS };

static const char *const domain_names[DOMAINS] = {"core", "corr", "host", "sys"};

static const std::map<std::string, uint32_t> register_names = {
    {"ID", 0x000000}, {"CONTROL", 0x000004}, {"STATUS", 0x000008}, {"ANTENNA_COUNT", 0x00000c},
    {"CORR_HEADROOM", 0x000010}, {"RESET", 0x000014}, {"FLASH_ERASE", 0x000018}, {"GRID_LIMIT_US", 0x00001c},
    {"DUMPS_RECEIVED", 0x000020}, {"DUMPS_IMAGED", 0x000024}, {"DUMPS_DROPPED", 0x000028},
    {"DUPLICATES", 0x00002c}, {"FCS_ERRORS", 0x000030}, {"PACKETS_DROPPED", 0x000034},
    {"PACKETS", 0x000038}, {"IMAGES_SENT", 0x00003c}, {"PPS_SECONDS", 0x000040},
    {"PPS_CYCLES", 0x000044}, {"CYCLES", 0x000048}, {"STATUS_OVERFLOWS", 0x00004c}, {"MDIO", 0x000050},
    {"REQUESTS_DROPPED", 0x000054}, {"PHY_RESET", 0x000058},
    {"GAINS", 0x010000}, {"POSITIONS", 0x014000}, {"SCALE", 0x015000}, {"SHIFT", 0x015100},
    {"ANTENNA_MASK", 0x015200}, {"CHANNEL_MASK", 0x015280}, {"KERNEL", 0x020000},
    {"CORRECTION", 0x021000}, {"FLASH", 0x100000}};

// Counters read at the end of every case, in the order of the final request
static const char *const counter_names[] = {"DUMPS_RECEIVED", "DUMPS_IMAGED", "DUMPS_DROPPED", "DUPLICATES",
                                            "FCS_ERRORS", "PACKETS_DROPPED", "PACKETS", "STATUS_OVERFLOWS",
                                            "REQUESTS_DROPPED"};
static const int COUNTERS = sizeof counter_names / sizeof counter_names[0];

static int counter_index(const std::string &name) {
    for (int index = 0; index < COUNTERS; index++)
        if (name == counter_names[index]) return index;
    return -1;
}

static bool parse_number(const std::string &text, uint64_t &value) {
    if (text.empty()) return false;
    char *end = nullptr;
    uint64_t parsed = strtoull(text.c_str(), &end, 0);
    if (*end) return false;
    value = parsed;
    return true;
}

static bool parse_address(const std::string &text, uint32_t &address) {
    std::string name = text, offset;
    size_t plus = text.find('+');
    if (plus != std::string::npos) {
        name = text.substr(0, plus);
        offset = text.substr(plus + 1);
    }
    uint64_t value = 0, extra = 0;
    if (register_names.count(name)) value = register_names.at(name);
    else if (!parse_number(name, value)) return false;
    if (!offset.empty() && !parse_number(offset, extra)) return false;
    address = (uint32_t)(value + extra);
    return true;
}

struct RegisterOp {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    int status = 0;           // -1 accepts any status
    bool check_value = false;
    bool flash_value = false; // the value must equal the flash model's bytes
    uint32_t value = 0;
    uint32_t mask = 0xffffffffu;
};

enum RequestKind { REQUEST_PLAIN, REQUEST_SILENT, REQUEST_POLL, REQUEST_PPS, REQUEST_SETUP, REQUEST_COUNTERS, REQUEST_FLOOD,
                   REQUEST_CYCLES, REQUEST_PPS_PAIRS };

struct Request {
    uint16_t tag = 0;
    RequestKind kind = REQUEST_PLAIN;
    std::vector<RegisterOp> ops;
    Frame frame;
    bool expect_response = true;
    bool answered = false;
    uint64_t sent_at = 0;
    uint64_t answered_at = 0;
    int step = -1;
};

static Frame host_request_frame(uint16_t tag, const std::vector<RegisterOp> &ops, int count_field = -1) {
    static const uint8_t imager[6] = {2, 0, 0, 0, 0, 0x10}, host[6] = {2, 0, 0, 0, 0, 0x20};
    Frame frame(imager, imager + 6);
    frame.insert(frame.end(), host, host + 6);
    frame.push_back(0x88);
    frame.push_back(0xb6);
    uint8_t header[32] = {0};
    header[0] = 2;
    header[1] = 1;
    header[2] = (uint8_t)(tag >> 8);
    header[3] = (uint8_t)tag;
    header[16] = (uint8_t)(count_field < 0 ? ops.size() : count_field);
    frame.insert(frame.end(), header, header + 32);
    for (const RegisterOp &op : ops) {
        uint32_t word0 = ((op.write ? 1u : 0u) << 30) | (op.address & 0xffffff);
        for (uint32_t word : {word0, op.data})
            for (int shift = 24; shift >= 0; shift -= 8) frame.push_back((uint8_t)(word >> shift));
    }
    if (frame.size() < 60) frame.resize(60, 0);
    uint32_t crc = crc32_ethernet(frame.data(), frame.size());
    for (int i = 0; i < 4; i++) frame.push_back((uint8_t)(crc >> (8 * i)));
    return frame;
}

enum Trigger { AT, FRAMES, RESET_START, RESET_END, AFTER_LAST, AFTER_COMPLETE, HANDED_OVER, IMAGE_START, IMAGE_DONE, THEN,
               STATUS_WORD, DUMP_START };

struct Step {
    int line = 0;
    std::string text;
    Trigger trigger = AT;
    double number = 0.0;
    uint32_t seq = 0;
    int channel = 0;
    int domain = 0;
    std::vector<std::string> action;
    bool fired = false;
    bool done = false;
    uint64_t done_at = 0;
    uint64_t deadline = 0;
    uint64_t quiet_until = 0;
    int outstanding = 0;
};

// Declarations of a script: counter values and dumps that may stay open at the end
struct Declarations {
    std::map<int, uint32_t> counters;
    std::vector<uint32_t> open_dumps;
    bool overflows_missing = false;
    int timed_drops = -1;
};

// A value, or for STATUS_OVERFLOWS "missing": the expected drops that got no status frame
static bool declare_counter(const std::string &name, const std::string &value, Declarations &declared) {
    uint64_t number;
    int index = counter_index(name);
    if (name == "STATUS_OVERFLOWS" && value == "missing") {
        declared.overflows_missing = true;
        return true;
    }
    if (index < 0 || !parse_number(value, number)) return false;
    declared.counters[index] = (uint32_t)number;
    return true;
}

static bool load_script(const std::string &path, std::vector<Step> &steps, Declarations &declared) {
    std::ifstream input(path);
    if (!input) {
        fprintf(stderr, "tb: cannot open script %s\n", path.c_str());
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line = line.substr(0, hash);
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;
        Step step;
        step.line = number;
        step.text = line;
        size_t used = 2;
        const std::string &kind = words[0];
        if (kind == "expect") {
            bool good = words.size() == 3;
            if (good && words[1] == "open") declared.open_dumps.push_back((uint32_t)strtoul(words[2].c_str(), nullptr, 0));
            else if (good && words[1] == "timed-drops") declared.timed_drops = atoi(words[2].c_str());
            else good = good && declare_counter(words[1], words[2], declared);
            if (!good) {
                fprintf(stderr, "tb: script line %d: expect needs a counter name and value, open SEQ or timed-drops N\n",
                        number);
                return false;
            }
            continue;
        }
        auto need = [&](size_t count) {
            if (words.size() <= count) {
                fprintf(stderr, "tb: script line %d: trigger %s needs %zu values\n", number, kind.c_str(), count - 1);
                return false;
            }
            return true;
        };
        if (kind == "at" || kind == "then" || kind == "frames") {
            if (!need(2)) return false;
            step.trigger = kind == "at" ? AT : kind == "then" ? THEN : FRAMES;
            step.number = atof(words[1].c_str());
        } else if (kind == "reset-start" || kind == "reset-end") {
            if (!need(2)) return false;
            step.trigger = kind == "reset-start" ? RESET_START : RESET_END;
            step.domain = -1;
            for (int domain = 0; domain < DOMAINS; domain++)
                if (words[1] == domain_names[domain]) step.domain = domain;
            if (step.domain < 0) {
                fprintf(stderr, "tb: script line %d: unknown domain %s\n", number, words[1].c_str());
                return false;
            }
            // An optional count picks a later reset of the same domain
            uint64_t occurrence = 1;
            if (words.size() > 2 && parse_number(words[2], occurrence)) used = 3;
            step.number = (double)occurrence;
        } else if (kind == "after-last" || kind == "after-complete" || kind == "handed-over" || kind == "status-word") {
            if (!need(3)) return false;
            step.trigger = kind == "after-last" ? AFTER_LAST : kind == "after-complete" ? AFTER_COMPLETE
                         : kind == "handed-over" ? HANDED_OVER : STATUS_WORD;
            step.seq = (uint32_t)strtoul(words[1].c_str(), nullptr, 0);
            step.number = atof(words[2].c_str());
            used = 3;
        } else if (kind == "image-start" || kind == "image-done") {
            if (!need(3)) return false;
            step.trigger = kind == "image-start" ? IMAGE_START : IMAGE_DONE;
            step.seq = (uint32_t)strtoul(words[1].c_str(), nullptr, 0);
            step.channel = atoi(words[2].c_str());
            used = 3;
        } else if (kind == "dump-start") {
            if (!need(3)) return false;
            step.trigger = DUMP_START;
            step.seq = (uint32_t)strtoul(words[1].c_str(), nullptr, 0);
            step.number = atof(words[2].c_str());
            used = 3;
        } else {
            fprintf(stderr, "tb: script line %d: unknown trigger %s\n", number, kind.c_str());
            return false;
        }
        step.action.assign(words.begin() + (long)used, words.end());
        if (step.action.empty()) {
            fprintf(stderr, "tb: script line %d: no action\n", number);
            return false;
        }
        steps.push_back(step);
    }
    return true;
}

// Parse "r ADDR [=VALUE[/MASK]|=flash] [sN|s*]" and "w ADDR DATA [sN|s*]" op lists
static bool parse_ops(const std::vector<std::string> &words, size_t first, std::vector<RegisterOp> &ops,
                      std::string &error) {
    for (size_t i = first; i < words.size();) {
        RegisterOp op;
        if (words[i] != "r" && words[i] != "w") {
            error = "expected r or w, got " + words[i];
            return false;
        }
        op.write = words[i] == "w";
        if (i + 1 >= words.size() || !parse_address(words[i + 1], op.address)) {
            error = "bad address after " + words[i];
            return false;
        }
        i += 2;
        if (op.write) {
            uint64_t data;
            if (i >= words.size() || !parse_number(words[i], data)) {
                error = "bad write data";
                return false;
            }
            op.data = (uint32_t)data;
            i++;
        }
        while (i < words.size() && (words[i][0] == '=' || words[i][0] == 's')) {
            const std::string &word = words[i];
            if (word == "=flash") {
                op.flash_value = true;
            } else if (word[0] == '=') {
                std::string text = word.substr(1), mask;
                size_t slash = text.find('/');
                if (slash != std::string::npos) {
                    mask = text.substr(slash + 1);
                    text = text.substr(0, slash);
                }
                uint64_t value, mask_value = 0xffffffffu;
                if (!parse_number(text, value) || (!mask.empty() && !parse_number(mask, mask_value))) {
                    error = "bad expected value " + word;
                    return false;
                }
                op.check_value = true;
                op.value = (uint32_t)value;
                op.mask = (uint32_t)mask_value;
            } else if (word == "s*") {
                op.status = -1;
            } else {
                op.status = atoi(word.c_str() + 1);
            }
            i++;
        }
        ops.push_back(op);
    }
    if (ops.empty() || ops.size() > 64) {
        error = "a request needs 1 to 64 ops";
        return false;
    }
    return true;
}
