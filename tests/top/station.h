// Station size, drop timing and traffic rates
#pragma once
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "rgmii_phy.h"

// Antenna count in the field of the header's own version, or -1 for a version the engine refuses
static int header_antenna_count(const uint8_t *header) {
    if (header[2] == 1) return header[23] ? header[23] : 256;
    if (header[2] == 2) return (header[24] << 8) | header[25];
    return -1;
}

// A correlator packet whose header is readable and whose antenna count is not ANTENNA_COUNT
static bool wrong_antenna_count(const Frame &frame, uint32_t antenna_count) {
    if (frame.size() < 14 + 32 + 4 || frame[12] != 0x88 || frame[13] != 0xb5) return false;
    const uint8_t *header = &frame[14];
    if (header[0] != 0xca || header[1] != 0x57) return false;
    int count = header_antenna_count(header);
    return count >= 0 && (uint32_t)count != antenna_count;
}

// Register values that the checks depend on, as the last write answered done left them
struct RegisterShadow {
    uint32_t antenna_count = 256;
    uint32_t grid_limit_us = 125000;
    uint64_t grid_limit_set_ps = 0;

    void written(uint32_t address, uint32_t data, uint64_t now) {
        if (address == 0x00000c && antenna_count != data) {
            antenna_count = data;
            printf("tb: ANTENNA_COUNT is %u from %.6f ms\n", data, now * 1e-9);
        } else if (address == 0x00001c) {
            grid_limit_us = data;
            grid_limit_set_ps = now;
        }
    }

    // Return to the reset values after a sys_clk reset
    void reset(uint64_t now) {
        antenna_count = 256;
        grid_limit_us = 125000;
        grid_limit_set_ps = now;
    }
};

// Time each reason-7 drop from the end of the dump's binning and each reason-9 drop from its
// hand-over to the scheduler. The limit in force is the last GRID_LIMIT_US written, and a
// limit lowered after the start counts from the response to that write.
struct DropTiming {
    double bound_us = 1.072;
    std::deque<uint32_t> binning;
    std::map<uint32_t, uint64_t> binned_ps;
    std::set<uint64_t> events_seen;
    std::vector<uint64_t> image_starts_ps;
    uint8_t last_regions = 0;
    bool last_valid = false;
    int timed = 0;
    std::vector<std::string> failures;

    void complete(uint32_t seq) { binning.push_back(seq); }

    void regions(uint8_t value, uint64_t now) {
        uint8_t rising = value & ~last_regions;
        last_regions = value;
        for (int region = 0; region < 2; region++) {
            if (!(rising >> region & 1)) continue;
            if (binning.empty()) {
                printf("tb: region %d binned with no complete beat waiting\n", region);
                continue;
            }
            binned_ps[binning.front()] = now;
            printf("tb: dump %u binned into region %d at %.6f ms\n", binning.front(), region, now * 1e-9);
            binning.pop_front();
        }
    }

    void image_start(uint64_t now) { image_starts_ps.push_back(now); }

    // Note a drop raised in the core, on the first cycle its event is valid
    void event(bool valid, uint64_t word, uint64_t now, const std::map<uint32_t, uint64_t> &handover,
               const RegisterShadow &shadow) {
        bool rising = valid && !last_valid;
        last_valid = valid;
        if (!rising || events_seen.count(word)) return;
        events_seen.insert(word);
        uint32_t seq = (uint32_t)word;
        int reason = (int)(word >> 32 & 0xff);
        const std::map<uint32_t, uint64_t> *starts = reason == 7 ? &binned_ps : reason == 9 ? &handover : nullptr;
        if (!starts) return;
        const char *from = reason == 7 ? "the end of its binning" : "its hand-over";
        auto start = starts->find(seq);
        if (start == starts->end()) {
            failure("dump %u reason %d drop at %.6f ms, and the testbench saw no start of its time", seq, reason,
                    now * 1e-9);
            return;
        }
        timed++;
        double limit_us = shadow.grid_limit_us;
        double elapsed_us = (now - start->second) * 1e-6;
        uint64_t due_ps = std::max(start->second + (uint64_t)(limit_us * 1e6), shadow.grid_limit_set_ps);
        double late_us = ((double)now - (double)due_ps) * 1e-6;
        printf("tb: dump %u reason %d drop %.3f us after %s, GRID_LIMIT_US %.0f, %.3f us after the limit\n", seq,
               reason, elapsed_us, from, limit_us, late_us);
        if (elapsed_us <= limit_us) {
            failure("dump %u reason %d drop %.3f us after %s, not later than GRID_LIMIT_US %.0f", seq, reason, elapsed_us,
                    from, limit_us);
            return;
        }
        if (late_us < bound_us) return;

        // A reason-9 abort may wait for a queued image to start leaving. The drop must then come
        // before the first frame of that image reaches the host port, and not long before it.
        if (reason == 9) {
            auto next = std::lower_bound(image_starts_ps.begin(), image_starts_ps.end(), due_ps);
            if (next != image_starts_ps.end() && *next <= now) {
                failure("dump %u reason 9 drop %.3f us after the limit, after the image that started at %.6f ms", seq,
                        late_us, *next * 1e-9);
                return;
            }
            pending.push_back({seq, now, late_us});
            return;
        }
        failure("dump %u reason %d drop %.3f us after the limit, the bound is %.1f us", seq, reason, late_us, bound_us);
    }

    // Judge the late reason-9 drops once the image that held them has been seen
    void finish() {
        for (const Late &late : pending) {
            auto next = std::lower_bound(image_starts_ps.begin(), image_starts_ps.end(), late.at_ps);
            if (next == image_starts_ps.end() || (*next - late.at_ps) * 1e-6 > image_lead_us)
                failure("dump %u reason 9 drop %.3f us after the limit, with no image starting within %.0f us", late.seq,
                        late.late_us, image_lead_us);
            else
                printf("tb: dump %u reason 9 drop waited for the image whose first frame arrived %.3f us later\n",
                       late.seq, (*next - late.at_ps) * 1e-6);
        }
        pending.clear();
    }

    // First frame of an image on the host port, counted from the drop that it held
    double image_lead_us = 20.0;

private:
    struct Late {
        uint32_t seq;
        uint64_t at_ps;
        double late_us;
    };
    std::vector<Late> pending;

    template <typename... Args> void failure(const char *format, Args... args) {
        char text[512];
        snprintf(text, sizeof text, format, args...);
        printf("tb: %s\n", text);
        failures.push_back(text);
    }
};

// Input, output and SDRAM rates. The SDRAM rate of a controller counts 32 bytes for every READ
// or WRITE command its device takes, in 1 ms steps, and the peak is the highest rate over ten
// consecutive steps.
struct TrafficRates {
    static constexpr uint64_t STEP_PS = 1000000000ull;
    static constexpr int WINDOW_STEPS = 10;
    uint64_t next_step_ps = STEP_PS;
    std::vector<uint64_t> bytes[2];
    uint64_t last_bytes[2] = {0, 0};
    std::map<uint32_t, uint64_t> payload_bytes, image_bytes;
    std::map<uint32_t, uint64_t> first_packet_ps, first_image_ps;
    std::map<uint32_t, std::pair<uint64_t, uint64_t>> gridding_bytes[2];
    std::map<uint32_t, uint64_t> gridding_start_ps;
    std::map<uint32_t, double> gridding_rate[2];

    void sample(uint64_t now, uint64_t controller_a, uint64_t controller_b) {
        while (now >= next_step_ps) {
            uint64_t totals[2] = {controller_a, controller_b};
            for (int controller = 0; controller < 2; controller++) {
                bytes[controller].push_back(totals[controller] - last_bytes[controller]);
                last_bytes[controller] = totals[controller];
            }
            next_step_ps += STEP_PS;
        }
    }

    void packet(uint32_t seq, size_t payload, uint64_t now) {
        if (!first_packet_ps.count(seq)) first_packet_ps[seq] = now;
        payload_bytes[seq] += payload;
    }

    void image_frame(uint32_t seq, uint64_t now) {
        if (!first_image_ps.count(seq)) first_image_ps[seq] = now;
        image_bytes[seq] += 1024;
    }

    void gridding(uint32_t seq, bool last, uint64_t now, uint64_t controller_a, uint64_t controller_b) {
        uint64_t totals[2] = {controller_a, controller_b};
        if (!last) {
            gridding_start_ps[seq] = now;
            for (int controller = 0; controller < 2; controller++) gridding_bytes[controller][seq] = {totals[controller], 0};
            return;
        }
        auto start = gridding_start_ps.find(seq);
        if (start == gridding_start_ps.end() || now <= start->second) return;
        for (int controller = 0; controller < 2; controller++) {
            uint64_t moved = totals[controller] - gridding_bytes[controller][seq].first;
            gridding_rate[controller][seq] = moved / ((now - start->second) * 1e-12) * 1e-6;
        }
    }

    // Rate of one stream per dump period: the bytes of every dump but the last over the time
    // from the first dump's start to the last one's. A run of one dump gives its own burst rate.
    static double stream_rate(const std::map<uint32_t, uint64_t> &amount, const std::map<uint32_t, uint64_t> &start,
                              uint64_t end_ps, const char **how) {
        if (start.empty()) return 0.0;
        uint64_t first = UINT64_MAX, last = 0, total = 0, all = 0;
        for (auto &entry : start) {
            first = std::min(first, entry.second);
            last = std::max(last, entry.second);
        }
        for (auto &entry : amount) {
            all += entry.second;
            auto begun = start.find(entry.first);
            if (begun != start.end() && begun->second < last) total += entry.second;
        }
        if (start.size() == 1) {
            *how = "over its own dump";
            return end_ps > first ? all * 8.0 / ((end_ps - first) * 1e-12) * 1e-6 : 0.0;
        }
        *how = "per dump period";
        return total * 8.0 / ((last - first) * 1e-12) * 1e-6;
    }

    void report(uint64_t last_packet_ps, uint64_t last_image_ps, double worst_latency_ms) {
        const char *how_in = "", *how_out = "";
        double input = stream_rate(payload_bytes, first_packet_ps, last_packet_ps, &how_in);
        double output = stream_rate(image_bytes, first_image_ps, last_image_ps, &how_out);
        printf("tb: input rate %.1f Mb/s of correlator payload %s, %zu dumps\n", input, how_in, first_packet_ps.size());
        printf("tb: output rate %.1f Mb/s of image pixels %s, %zu dumps\n", output, how_out, first_image_ps.size());
        printf("tb: worst latency %.3f ms from a dump's last packet to its last image\n", worst_latency_ms);

        // Find each controller's peak, then that of both together
        for (int controller = 0; controller < 3; controller++) {
            double peak = 0.0;
            size_t at = 0;
            size_t steps = std::min(bytes[0].size(), bytes[1].size());
            for (size_t end = WINDOW_STEPS; end <= steps; end++) {
                uint64_t sum = 0;
                for (size_t step = end - WINDOW_STEPS; step < end; step++)
                    sum += controller == 2 ? bytes[0][step] + bytes[1][step] : bytes[controller][step];
                double rate = sum / (WINDOW_STEPS * STEP_PS * 1e-12) * 1e-6;
                if (rate > peak) {
                    peak = rate;
                    at = end;
                }
            }
            if (controller == 2) {
                printf("tb: SDRAM both controllers peak %.1f MB/s over the 10 ms ending at %zu ms\n", peak, at);
                continue;
            }
            printf("tb: SDRAM controller %c peak %.1f MB/s over the 10 ms ending at %zu ms\n", 'A' + controller, peak, at);
            for (auto &entry : gridding_rate[controller])
                printf("tb: SDRAM controller %c %.1f MB/s from the hand-over of dump %u to its last image\n",
                       'A' + controller, entry.second, entry.first);
        }
    }
};
