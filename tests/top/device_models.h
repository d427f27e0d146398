// PHY management and SPI flash models
#pragma once
#include <cstdint>
#include <cstdio>
#include <deque>
#include <string>
#include <vector>

// Clause 22 management interface of one PHY. The PHY samples MDIO on the rising MDC
// edge and changes its own output a fixed delay after that edge. An undriven line reads 1.
class MdioPhy {
public:
    MdioPhy(const std::string &name, int address, uint16_t id1, uint16_t id2)
        : name_(name), address_(address), id1_(id1), id2_(id2) { reset_registers(); }

    uint64_t errors = 0, reads = 0, writes = 0;
    bool verbose = true;

    uint64_t next_event() const { return changes_.empty() ? UINT64_MAX : changes_.front().first; }
    bool driving() const { return driving_; }
    bool value() const { return value_; }
    uint16_t reg(int index) const { return registers_[index & 31]; }

    void step(uint64_t now, bool mdc, bool fpga_oe, bool fpga_out, bool reset_n) {
        while (!changes_.empty() && changes_.front().first <= now) {
            driving_ = changes_.front().second >= 0;
            value_ = changes_.front().second > 0;
            changes_.pop_front();
        }
        if (!reset_n) {
            reset_registers();
            state_ = PREAMBLE;
            ones_ = 0;
            last_mdc_ = mdc;
            return;
        }
        if (fpga_oe && driving_) {
            if (!contention_) fail(now, "FPGA and PHY both drive MDIO");
            contention_ = true;
        } else {
            contention_ = false;
        }
        if (mdc == last_mdc_) return;
        last_mdc_ = mdc;

        // Check the MDC period and pulse widths against the 400 ns and 160 ns minimum
        if (last_edge_[mdc] && now - last_edge_[mdc] < 400000) fail(now, "MDC period below 400 ns");
        if (last_edge_[!mdc] && now - last_edge_[!mdc] < 160000) fail(now, "MDC pulse below 160 ns");
        last_edge_[mdc] = now;
        if (!mdc) return;

        bool line = fpga_oe ? fpga_out : (driving_ ? value_ : true);
        rising(now, line);
    }

private:
    enum State { PREAMBLE, HEADER, TURNAROUND, WRITE_DATA, READ_DATA };

    void reset_registers() {
        for (auto &word : registers_) word = 0;
        registers_[0] = 0x1140;
        registers_[1] = 0x796d;
        registers_[2] = id1_;
        registers_[3] = id2_;
    }

    void fail(uint64_t now, const char *what) {
        errors++;
        printf("tb: FAIL %s at %.3f ms: %s\n", name_.c_str(), now * 1e-9, what);
    }

    void drive(uint64_t at, int level) { changes_.push_back({at + DRIVE_DELAY_PS, level}); }

    void rising(uint64_t now, bool line) {
        switch (state_) {
        case PREAMBLE:
            if (line) {
                ones_++;
            } else {
                if (ones_ >= 32) {
                    state_ = HEADER;
                    header_ = 0;
                    bits_ = 1;
                } else if (ones_ > 0) {
                    fail(now, "frame start after a short preamble");
                }
                ones_ = 0;
            }
            break;
        case HEADER:
            header_ = (header_ << 1) | line;
            if (++bits_ == 14) {
                int start = (header_ >> 12) & 3, op = (header_ >> 10) & 3;
                phy_ = (header_ >> 5) & 31;
                register_ = header_ & 31;
                if (start != 1 || (op != 1 && op != 2)) {
                    fail(now, "bad start or op code");
                    state_ = PREAMBLE;
                    break;
                }
                reading_ = op == 2;
                bits_ = 0;
                state_ = TURNAROUND;
                if (reading_ && phy_ == address_) drive(now, -1);
            }
            break;
        case TURNAROUND:
            if (++bits_ == 1) {
                // Drive the second turnaround bit low, then the data from bit 15
                if (reading_ && phy_ == address_) drive(now, 0);
            } else {
                if (!reading_ && line) fail(now, "write turnaround not 10");
                bits_ = 0;
                data_ = reading_ ? registers_[register_] : 0;
                state_ = reading_ ? READ_DATA : WRITE_DATA;
                if (reading_ && phy_ == address_) drive(now, (data_ >> 15) & 1);
            }
            break;
        case WRITE_DATA:
            data_ = (uint16_t)((data_ << 1) | line);
            if (++bits_ == 16) {
                if (phy_ == address_) {
                    writes++;
                    if (register_ != 2 && register_ != 3) registers_[register_] = data_;
                    if (verbose)
                        printf("tb: %s register %d written 0x%04x at %.3f ms\n", name_.c_str(), register_, data_,
                               now * 1e-9);
                }
                state_ = PREAMBLE;
                ones_ = 0;
            }
            break;
        case READ_DATA:
            if (++bits_ == 16) {
                if (phy_ == address_) {
                    reads++;
                    drive(now, -1);
                    if (verbose)
                        printf("tb: %s register %d read 0x%04x at %.3f ms\n", name_.c_str(), register_, data_,
                               now * 1e-9);
                }
                state_ = PREAMBLE;
                ones_ = 0;
            } else if (phy_ == address_) {
                drive(now, (data_ >> (15 - bits_)) & 1);
            }
            break;
        }
    }

    static constexpr uint64_t DRIVE_DELAY_PS = 100000;
    std::string name_;
    int address_;
    uint16_t id1_, id2_;
    uint16_t registers_[32];
    State state_ = PREAMBLE;
    int ones_ = 0, bits_ = 0, phy_ = 0, register_ = 0;
    uint32_t header_ = 0;
    uint16_t data_ = 0;
    bool reading_ = false, driving_ = false, value_ = true, last_mdc_ = false, contention_ = false;
    uint64_t last_edge_[2] = {0, 0};
    std::deque<std::pair<uint64_t, int>> changes_;
};

// 128 Mbit SPI flash in mode 0. MOSI is sampled on the rising clock edge, and MISO changes
// an output delay after the falling edge. Program and erase take a fixed time with the
// write-in-progress bit set.
class SpiFlash {
public:
    static constexpr uint32_t SIZE = 1u << 24;

    SpiFlash() : memory_(SIZE, 0xff) {}

    uint64_t errors = 0, protected_writes = 0, programs = 0, erases = 0, commands = 0;
    uint64_t program_ps = 20000000, erase_ps = 300000000;

    uint8_t byte(uint32_t address) const { return memory_[address & (SIZE - 1)]; }
    void fill(uint32_t address, uint32_t length, uint8_t (*pattern)(uint32_t)) {
        for (uint32_t offset = 0; offset < length; offset++) memory_[address + offset] = pattern(address + offset);
    }
    bool busy(uint64_t now) const { return now < busy_until_; }
    uint64_t next_event() const { return miso_at_; }
    static bool protected_address(uint32_t address) {
        return (address >= 0x400000 && address < 0x800000) || address >= 0xff0000;
    }

    void step(uint64_t now, bool sck, bool cs_n, bool mosi, uint8_t &miso) {
        if (now >= miso_at_) {
            miso = miso_next_;
            miso_at_ = UINT64_MAX;
        }
        if (cs_n != last_cs_n_) {
            last_cs_n_ = cs_n;
            if (cs_n) {
                finish(now);
                cs_high_at_ = now;
            } else {
                if (cs_high_at_ && now - cs_high_at_ < 64000) fail(now, "chip select high for less than 8 sys_clk cycles");
                bits_ = 0;
                bytes_.clear();
            }
        }
        if (sck == last_sck_) return;
        last_sck_ = sck;
        if (cs_n) return;
        if (sck) {
            shift_ = (uint8_t)((shift_ << 1) | mosi);
            if (++bits_ % 8 == 0) received(now, shift_);
        } else if (output_) {
            miso_next_ = (out_byte_ >> (7 - out_bit_)) & 1;
            miso_at_ = now + OUTPUT_DELAY_PS;
            if (++out_bit_ == 8) {
                out_bit_ = 0;
                out_byte_ = next_output(now);
            }
        }
    }

private:
    void fail(uint64_t now, const char *what) {
        errors++;
        printf("tb: FAIL flash at %.3f ms: %s\n", now * 1e-9, what);
    }

    uint32_t address() const { return ((uint32_t)bytes_[1] << 16) | (bytes_[2] << 8) | bytes_[3]; }

    uint8_t next_output(uint64_t now) {
        if (bytes_[0] == 0x05) return (uint8_t)((busy(now) ? 1 : 0) | (write_enabled_ ? 2 : 0));
        return memory_[read_address_++ & (SIZE - 1)];
    }

    void received(uint64_t now, uint8_t value) {
        bytes_.push_back(value);
        uint8_t command = bytes_[0];
        if (bytes_.size() == 1) {
            commands++;
            output_ = false;
            if (busy(now) && command != 0x05) fail(now, "command other than READ STATUS while a write is in progress");
            ignored_ = busy(now) && command != 0x05;
        }

        // Ignore a command taken while busy, leaving MISO undriven at its last level
        if (ignored_) {
            output_ = false;
            return;
        }
        if (bytes_.size() == 1) {
            if (command == 0x05) {
                output_ = true;
                out_bit_ = 0;
                out_byte_ = next_output(now);
            }
        }
        if (command == 0x03 && bytes_.size() == 4) {
            read_address_ = address();
            output_ = true;
            out_bit_ = 0;
            out_byte_ = next_output(now);
        }
    }

    void finish(uint64_t now) {
        output_ = false;
        if (bits_ % 8) fail(now, "chip select raised in the middle of a byte");
        if (bytes_.empty() || ignored_) {
            ignored_ = false;
            return;
        }
        uint8_t command = bytes_[0];
        if (command == 0x06 || command == 0x04) {
            if (bytes_.size() != 1) fail(now, "WREN or WRDI with extra bytes");
            write_enabled_ = command == 0x06;
        } else if (command == 0x02 || command == 0xd8) {
            if (bytes_.size() < 4 || (command == 0xd8 && bytes_.size() != 4)) {
                fail(now, "program or erase with a short address");
                return;
            }
            if (!write_enabled_) {
                fail(now, "program or erase without WREN");
                return;
            }
            write_enabled_ = false;
            uint32_t start = address();
            if (protected_address(start)) {
                protected_writes++;
                fail(now, "program or erase of a protected sector reached the flash");
            }
            if (command == 0x02) {
                programs++;
                for (size_t i = 4; i < bytes_.size(); i++) {
                    uint32_t target = (start & ~0xffu) | ((start + (uint32_t)(i - 4)) & 0xff);
                    memory_[target] &= bytes_[i];
                }
                busy_until_ = now + program_ps;
                printf("tb: flash program of %zu bytes at 0x%06x at %.3f ms\n", bytes_.size() - 4, start, now * 1e-9);
            } else {
                erases++;
                for (uint32_t offset = 0; offset < 0x10000; offset++) memory_[(start & 0xff0000) + offset] = 0xff;
                busy_until_ = now + erase_ps;
                printf("tb: flash erase of sector 0x%02x at %.3f ms\n", start >> 16, now * 1e-9);
            }
        } else if (command != 0x03 && command != 0x05) {
            fail(now, "unknown flash command");
        }
    }

    static constexpr uint64_t OUTPUT_DELAY_PS = 8000;
    std::vector<uint8_t> memory_;
    std::vector<uint8_t> bytes_;
    bool last_cs_n_ = true, last_sck_ = false, output_ = false, write_enabled_ = false;
    bool ignored_ = false;
    int bits_ = 0, out_bit_ = 0;
    uint8_t shift_ = 0, out_byte_ = 0, miso_next_ = 0;
    uint32_t read_address_ = 0;
    uint64_t busy_until_ = 0, cs_high_at_ = 0, miso_at_ = UINT64_MAX;
};
