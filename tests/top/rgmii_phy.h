// RGMII PHY models
#pragma once
#include <cmath>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

using Frame = std::vector<uint8_t>;

static inline uint32_t crc32_ethernet(const uint8_t *data, size_t length) {
    uint32_t crc = 0xffffffffu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

// PHY receive side: drives RXC, RX_CTL and RXD into the FPGA.
// Data changes on each half period and the clock edge follows a quarter period later,
// as a PHY with its internal receive delay enabled presents it.
class RgmiiSource {
public:
    RgmiiSource(double period_ps, double ppm, double wander_ppm, double wander_period_ps)
        : period_ps_(period_ps), ppm_(ppm), wander_ppm_(wander_ppm),
          wander_period_ps_(wander_period_ps) {}

    void push(const Frame &frame, int gap_bytes = 12) { queue_.push_back({frame, gap_bytes}); }
    void push_front(const Frame &frame, int gap_bytes = 12) { queue_.push_front({frame, gap_bytes}); }
    size_t pending() const { return queue_.size() + (active_ ? 1 : 0); }
    uint64_t frames_sent() const { return frames_sent_; }
    bool active() const { return active_; }
    void set_link(bool up) { link_up_ = up; }

    // Cut the frame on the wire short, so RX_DV falls at the next byte
    bool abort() {
        bool was_active = active_;
        active_ = false;
        gap_left_ = 0;
        return was_active;
    }

    // Stop RXC low with RX_DV low, as a PHY that lost its link does
    void stop_clock(uint8_t &rxc, uint8_t &rx_ctl) {
        abort();
        stopped_ = true;
        rxc = 0;
        rx_ctl = 0;
        valid_ = 0;
        error_ = 0;
    }

    void start_clock(uint64_t now) {
        stopped_ = false;
        next_time_ = (double)now + 1.0;
        clock_phase_ = 0;
    }

    uint64_t next_event() const { return stopped_ ? UINT64_MAX : (uint64_t)next_time_; }

    // Apply the event due at time now; returns true when pins changed.
    void step(uint64_t now, uint8_t &rxc, uint8_t &rx_ctl, uint8_t &rxd) {
        if (stopped_ || (double)now < next_time_) return;
        if (clock_phase_ == 0 || clock_phase_ == 2) {
            bool rising = clock_phase_ == 0;
            if (rising) load_byte();
            rxd = rising ? (current_ & 0xf) : (current_ >> 4);
            rx_ctl = rising ? valid_ : (valid_ ^ error_);
            next_time_ += half_period(now) / 2.0;
        } else {
            rxc = clock_phase_ == 1 ? 1 : 0;
            next_time_ += half_period(now) / 2.0;
        }
        clock_phase_ = (clock_phase_ + 1) & 3;
    }

    // Corrupt the next frame's last byte to produce an FCS error.
    void corrupt_next() { corrupt_next_ = true; }

    // Raise RX_ER on one byte of the next frame, counted from the destination address
    void error_next(int byte) { error_next_ = byte; }

    // Stop RXC at its present level with the pins held, cutting the frame on the wire.
    // The clock restarts with 12 idle bytes, so a clock stopped high restarts with a falling edge.
    void freeze() {
        abort();
        stopped_ = true;
        gap_left_ = 12;
    }

    // Bytes of the frame on the wire not yet sent, preamble included, 0 between frames
    size_t bytes_left() const { return active_ ? wire_.size() - position_ : 0; }

private:
    struct Queued { Frame frame; int gap; };

    double half_period(uint64_t now) const {
        double drift = ppm_ + wander_ppm_ * std::sin(2.0 * M_PI * (double)now / wander_period_ps_);
        return period_ps_ * (1.0 + drift * 1e-6) / 2.0;
    }

    void load_byte() {
        valid_ = 0;
        error_ = 0;
        current_ = link_up_ ? 0x0d : 0x00;  // in-band status: link up, 1000 Mb/s, full duplex
        if (gap_left_ > 0) { gap_left_--; return; }
        if (!active_) {
            if (queue_.empty()) return;
            Queued next = queue_.front();
            queue_.pop_front();
            wire_.assign(7, 0x55);
            wire_.push_back(0xd5);
            wire_.insert(wire_.end(), next.frame.begin(), next.frame.end());
            if (corrupt_next_) { wire_.back() ^= 0x01; corrupt_next_ = false; }
            error_at_ = error_next_ < 0 ? -1 : error_next_ + 8;
            error_next_ = -1;
            gap_after_ = next.gap;
            position_ = 0;
            active_ = true;
        }
        current_ = wire_[position_++];
        valid_ = 1;
        error_ = (long)position_ - 1 == error_at_;
        if (position_ == wire_.size()) {
            active_ = false;
            gap_left_ = gap_after_;
            frames_sent_++;
        }
    }

    double period_ps_, ppm_, wander_ppm_, wander_period_ps_;
    double next_time_ = 1000.0;
    int clock_phase_ = 0;
    std::deque<Queued> queue_;
    std::vector<uint8_t> wire_;
    size_t position_ = 0;
    bool active_ = false;
    int gap_left_ = 0, gap_after_ = 12;
    uint8_t current_ = 0, valid_ = 0, error_ = 0;
    bool link_up_ = true, corrupt_next_ = false, stopped_ = false;
    uint64_t frames_sent_ = 0;
    long error_next_ = -1, error_at_ = -1;
};

// PHY transmit side: samples TXD and TX_CTL on both edges of the forwarded TXC.
class RgmiiSink {
public:
    std::function<void(const Frame &)> on_frame;
    uint64_t fcs_errors = 0, frames = 0;

    void sample(uint8_t txc, uint8_t tx_ctl, uint8_t txd) {
        if (txc == last_clock_) return;
        last_clock_ = txc;
        if (txc) {
            low_ = txd & 0xf;
            enable_ = tx_ctl;
            if (!enable_ && in_frame_) finish();
        } else if (enable_) {
            uint8_t byte = (uint8_t)(low_ | ((txd & 0xf) << 4));
            in_frame_ = true;
            bytes_.push_back(byte);
        }
    }

private:
    void finish() {
        in_frame_ = false;
        size_t start = 0;
        while (start < bytes_.size() && bytes_[start] == 0x55) start++;
        if (start >= bytes_.size() || bytes_[start] != 0xd5 || bytes_.size() - start - 1 < 64) {
            fcs_errors++;
            bytes_.clear();
            return;
        }
        Frame frame(bytes_.begin() + (long)start + 1, bytes_.end());
        bytes_.clear();
        uint32_t crc = crc32_ethernet(frame.data(), frame.size() - 4);
        uint32_t got = frame[frame.size() - 4] | (frame[frame.size() - 3] << 8) |
                       (frame[frame.size() - 2] << 16) | ((uint32_t)frame[frame.size() - 1] << 24);
        if (crc != got) { fcs_errors++; return; }
        frames++;
        if (on_frame) on_frame(frame);
    }

    uint8_t last_clock_ = 0, low_ = 0, enable_ = 0;
    bool in_frame_ = false;
    std::vector<uint8_t> bytes_;
};
