// =============================================================================
// tb_models.cpp : PHY, SRAM and SPI models of the top testbench
// =============================================================================

#include <cstdlib>
#include <cstdio>
#include "tb_models.h"

#include <algorithm>
#include <cstring>

// =============================================================================
// Functions
// =============================================================================

uint32_t crc32_ieee(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

std::string hex_bytes(const std::vector<uint8_t> &bytes, size_t limit) {
    std::string text;
    char digits[4];
    for (size_t i = 0; i < bytes.size() && i < limit; i++) {
        std::snprintf(digits, sizeof digits, "%02x", bytes[i]);
        text += digits;
    }
    if (bytes.size() > limit)
        text += "...";
    return text;
}

static std::string port_text(int port, const char *what) {
    return "port " + std::to_string(port) + ": " + what;
}

static std::string nanoseconds(ps_t delay) {
    char text[32];
    std::snprintf(text, sizeof text, "%.1f", delay / 1000.0);
    return text;
}

// =============================================================================
// PhyRx
// =============================================================================

void PhyRx::setup(int port, int ppm, ps_t origin, Latency *latency) {
    port_ = port;
    latency_ = latency;
    half_fs_ = 4000000 + (int64_t)4000000 * ppm / 1000000;
    quarter_ = half_fs_ / 2000;
    origin_ = origin;
}

void PhyRx::queue_frame(const std::vector<uint8_t> &frame, bool bad_fcs, uint64_t sequence) {
    Item item;
    item.sequence = sequence;
    item.wire.assign(7, 0x55);
    item.wire.push_back(0xD5);
    item.wire.insert(item.wire.end(), frame.begin(), frame.end());
    uint32_t fcs = crc32_ieee(frame.data(), frame.size());
    if (bad_fcs)
        fcs = ~fcs;
    for (int i = 0; i < 4; i++)
        item.wire.push_back((fcs >> (8 * i)) & 0xFF);
    item.gap_halves = pending_gap_;
    item.after_reset = hold_next_;
    pending_gap_ = 0;
    hold_next_ = false;
    queue_.push_back(item);
}

void PhyRx::reset_released() {
    bool holding = false;
    for (const Item &item : queue_)
        holding |= item.after_reset;
    if (!holding)
        return;
    // The release is seen at a rising RXC edge; the next rising data half is
    // the first one that the released logic samples.
    released_ = true;
    first_half_ = (half_ & 1) ? half_ + 1 : half_;
}

void PhyRx::queue_gap(uint64_t ns) {
    pending_gap_ += (ns * 1000000 + half_fs_ - 1) / half_fs_;
}

ps_t PhyRx::next_event() const {
    return clock_next_ ? time_of(half_) + quarter_ : time_of(half_);
}

void PhyRx::fire(ps_t now) {
    // RXC edge a quarter period after the data
    if (clock_next_) {
        rxc = (half_ & 1) ? 0 : 1;
        clock_next_ = false;
        half_++;
        return;
    }
    clock_next_ = true;

    // Frame start on a rising half, after the gap
    bool rising = (half_ & 1) == 0;
    if (rising && !active_ && !queue_.empty() && (!queue_.front().after_reset || released_)) {
        uint64_t start = start_after_ + queue_.front().gap_halves;
        if (half_ >= start && queue_.front().after_reset) {
            released_ = false;
            std::string what = port_text(port_, "frame start ") + std::to_string((int64_t)(half_ - first_half_) / 2) +
                               " cycles after the first cycle out of RX reset";
            if (half_ == first_half_)
                tally_->pass(what);
            else
                tally_->fail(what);
        }
        if (half_ >= start) {
            wire_ = queue_.front().wire;
            sequence_ = queue_.front().sequence;
            frames_sent++;
            first_start = std::min(first_start, now);
            queue_.pop_front();
            position_ = 0;
            active_ = true;
        }
    }

    // Low nibble with DV, then high nibble with DV xor ER
    if (!active_) {
        rxd = 0;
        rx_ctl = 0;
        return;
    }
    uint8_t byte = wire_[position_];
    rx_ctl = 1;
    if (rising) {
        rxd = byte & 0xF;
    } else {
        rxd = byte >> 4;
        if (++position_ == wire_.size()) {
            active_ = false;
            // The last byte is in once its high nibble has been clocked
            if (latency_) {
                latency_->rx_end[sequence_] = now + quarter_;
                if (latency_->trace)
                    std::fprintf(latency_->trace, "%llu rx_end %d %llu %zu\n", (unsigned long long)(now + quarter_),
                                 port_, (unsigned long long)sequence_, wire_.size());
            }
            last_end = now + quarter_;
            // 12 byte times of inter-frame gap
            start_after_ = half_ + 1 + 24;
        }
    }
}

// =============================================================================
// PhyTx
// =============================================================================

void PhyTx::edge(ps_t now, bool rising, uint8_t txd, bool tx_ctl) {
    if (tx_ctl)
        last_active = now;
    if (rising) {
        enable_ = tx_ctl;
        if (enable_) {
            if (!in_frame_) {
                in_frame_ = true;
                frame_start_ = now;
                first_start = std::min(first_start, now);
                last_start = now;
                error_ = false;
                reset_in_frame_ = false;
                bytes_.clear();
                if (frames_seen > 0)
                    shortest_gap = std::min(shortest_gap, idle_bytes_);
                if (idle_bytes_ < 12 && frames_seen > 0)
                    tally_->fail(port_text(port_, "inter-frame gap of ") +
                                 std::to_string(idle_bytes_) + " bytes");
            }
            low_ = txd & 0xF;
        } else {
            if (in_frame_)
                finish();
            in_frame_ = false;
            idle_bytes_++;
        }
        return;
    }
    if (!in_frame_)
        return;
    if (tx_ctl != enable_)
        error_ = true;
    bytes_.push_back(low_ | ((txd & 0xF) << 4));
}

void PhyTx::finish() {
    idle_bytes_ = 0;
    frames_seen++;
    if (reset_in_frame_ && finish_cut())
        return;
    std::vector<uint8_t> frame;
    bool preamble = bytes_.size() >= 8;
    for (size_t i = 0; preamble && i < 7; i++)
        preamble = bytes_[i] == 0x55;
    if (!preamble || bytes_[7] != 0xD5) {
        tally_->fail(port_text(port_, "bad preamble or SFD: ") + hex_bytes(bytes_, 16));
        return;
    }
    frame.assign(bytes_.begin() + 8, bytes_.end());
    if (error_)
        tally_->fail(port_text(port_, "TX_ER asserted inside a frame"));
    if (frame.size() < 64) {
        tally_->fail(port_text(port_, "runt of ") + std::to_string(frame.size()) + " bytes");
        return;
    }
    uint32_t fcs = crc32_ieee(frame.data(), frame.size() - 4);
    uint32_t sent = 0;
    for (int i = 0; i < 4; i++)
        sent |= (uint32_t)frame[frame.size() - 4 + i] << (8 * i);
    frame.resize(frame.size() - 4);
    if (fcs != sent) {
        tally_->fail(port_text(port_, "bad FCS on ") + hex_bytes(frame, 32));
        return;
    }
    // A frame expected anywhere among the others, such as a mailbox injection
    size_t scratch = 0;
    for (size_t i = 0; i < anywhere_.size(); i++)
        if (matches(anywhere_[i], frame, scratch)) {
            tally_->pass("line " + std::to_string(anywhere_[i].line) + ", " +
                         port_text(port_, "frame of ") + std::to_string(frame.size()) + " bytes, after " +
                         std::to_string(frames_seen - 1) + " others");
            anywhere_.erase(anywhere_.begin() + i);
            return;
        }

    settle_lossy(frame);
    if (expected_.empty()) {
        tally_->fail(port_text(port_, "unexpected frame ") + hex_bytes(frame));
        return;
    }
    // Consecutive any-order frames match in whatever order they leave
    size_t pick = 0;
    for (size_t i = 0; expected_.front().any_order && i < expected_.size() && expected_[i].any_order; i++)
        if (matches(expected_[i], frame, scratch)) {
            pick = i;
            break;
        }
    Expected want = expected_[pick];
    expected_.erase(expected_.begin() + pick);
    std::string where = "line " + std::to_string(want.line) + ", ";

    // IPv4 header checksum, checked apart from the expected bytes
    if (frame.size() >= 34 && frame[12] == 0x08 && frame[13] == 0x00) {
        uint32_t sum = 0;
        for (int i = 14; i < 34; i += 2)
            sum += (frame[i] << 8) | frame[i + 1];
        while (sum > 0xFFFF)
            sum = (sum & 0xFFFF) + (sum >> 16);
        if (sum != 0xFFFF)
            tally_->fail(where + port_text(port_, "bad IPv4 header checksum"));
    }

    size_t first = 0;
    if (matches(want, frame, first)) {
        tally_->pass(where + port_text(port_, "frame of ") + std::to_string(frame.size()) + " bytes");
        auto found = latency_->rx_end.find(want.rx_sequence);
        bool exempt = (latency_->exempt >> port_) & 1;
        if (found != latency_->rx_end.end() && frame_start_ > found->second && !exempt) {
            ps_t delay = frame_start_ - found->second;
            if (latency_->trace)
                std::fprintf(latency_->trace, "%llu tx_start %d %llu\n", (unsigned long long)frame_start_, port_,
                             (unsigned long long)want.rx_sequence);
            std::string name = want.latency_class;
            if (name.empty())
                name = std::string(port_ >= 4 ? "upstream" : "downstream") +
                       (want.frame.size() > 128 ? ", long frames" : ", minimum frames");
            Latency::Class &group = latency_->classes[name];
            group.frames++;
            group.total += delay;
            if (delay > group.worst) {
                group.worst = delay;
                group.line = want.line;
            }
            latency_->frames++;
            latency_->total += delay;
            if (delay > latency_->worst) {
                latency_->worst = delay;
                latency_->worst_line = want.line;
            }
            if (latency_->limit && delay > latency_->limit)
                tally_->fail(where + port_text(port_, "latency of ") + nanoseconds(delay) +
                             " ns from last byte in to first byte out, limit " +
                             std::to_string(latency_->limit / 1000) + " ns (" + name + ")");
        }
        return;
    }
    tally_->fail(where + port_text(port_, "frame differs from byte ") + std::to_string(first) +
                 "\n      got  " + hex_bytes(frame, 96) + "\n      want " + hex_bytes(want.frame, 96));
}

void PhyTx::flush_missing() {
    for (const Expected &want : expected_)
        tally_->fail("line " + std::to_string(want.line) + ", " +
                     port_text(port_, want.group >= 0 ? "lossy frame left unsettled: " : "expected frame never sent: ") +
                     hex_bytes(want.frame, 48));
    expected_.clear();
    for (const Expected &want : anywhere_)
        tally_->fail("line " + std::to_string(want.line) + ", " +
                     port_text(port_, "expected frame never sent: ") + hex_bytes(want.frame, 48));
    anywhere_.clear();
}

// -----------------------------------------------------------------------------
// Lossy frames and TX reset cuts
// -----------------------------------------------------------------------------
bool PhyTx::exact_waiting() const {
    for (const Expected &want : expected_)
        if (want.group < 0)
            return true;
    return false;
}

// Lossy frames from several ingress ports can interleave on one egress, so a
// frame may match any lossy frame ahead of the first exact one. The lossy
// frames that it overtakes from its own ingress port were lost, since one
// port's frames keep their order, and so were all lossy frames ahead of an
// exact frame that arrives.
void PhyTx::settle_lossy(const std::vector<uint8_t> &frame) {
    size_t first = 0;
    size_t index = 0;
    while (index < expected_.size() && expected_[index].group >= 0 && !matches(expected_[index], frame, first))
        index++;
    if (index == expected_.size())
        return;
    bool lossy = expected_[index].group >= 0;
    if (!lossy && !matches(expected_[index], frame, first))
        return;

    Expected chosen = expected_[index];
    std::vector<Expected> kept;
    for (size_t i = 0; i < index; i++) {
        const Expected &skipped = expected_[i];
        if (lossy && skipped.ingress != chosen.ingress) {
            kept.push_back(skipped);
            continue;
        }
        losses_->lost[skipped.group]++;
        tally_->pass("line " + std::to_string(skipped.line) + ", " +
                     port_text(port_, "lossy frame not sent, charged to ") + losses_->names[skipped.group]);
    }
    expected_.erase(expected_.begin(), expected_.begin() + index + 1);
    for (auto it = kept.rbegin(); it != kept.rend(); ++it)
        expected_.push_front(*it);
    expected_.push_front(chosen);
}

bool PhyTx::matches(const Expected &want, const std::vector<uint8_t> &frame, size_t &first) const {
    first = 0;
    while (first < frame.size() && first < want.frame.size() &&
           ((frame[first] ^ want.frame[first]) & (want.mask.empty() ? 0xFF : want.mask[first])) == 0)
        first++;
    return first == frame.size() && first == want.frame.size();
}

uint64_t PhyTx::settle_group(int group) {
    uint64_t count = 0;
    for (auto it = expected_.begin(); it != expected_.end();) {
        if (it->group == group) {
            count++;
            it = expected_.erase(it);
        } else {
            ++it;
        }
    }
    return count;
}

// A frame that a TX domain reset cuts on the wire is accepted only as a
// prefix of the next lossy frame, which it then settles as lost.
bool PhyTx::finish_cut() {
    std::string what = port_text(port_, "frame cut by a TX reset after ") + std::to_string(bytes_.size()) + " bytes";
    if (expected_.empty() || expected_.front().group < 0) {
        tally_->fail(what + ", with no lossy frame expected");
        return true;
    }
    const Expected &want = expected_.front();
    if (bytes_.size() > want.frame.size() + 12)
        return false;
    bool prefix = true;
    for (size_t i = 0; i < bytes_.size() && prefix; i++) {
        uint8_t expected = i < 7 ? 0x55 : i == 7 ? 0xD5 : 0;
        uint8_t mask = 0xFF;
        if (i >= 8) {
            // FCS bytes of a frame cut inside its FCS
            if (i - 8 >= want.frame.size())
                continue;
            expected = want.frame[i - 8];
            mask = want.mask.empty() ? 0xFF : want.mask[i - 8];
        }
        // the reset may change TXD between the two edges of the last byte
        if (i + 1 == bytes_.size())
            mask &= 0x0F;
        prefix = ((bytes_[i] ^ expected) & mask) == 0;
    }
    if (!prefix) {
        tally_->fail(what + ", not a prefix of line " + std::to_string(want.line));
        return true;
    }
    // A whole frame that completed despite the reset is checked as usual
    if (bytes_.size() == want.frame.size() + 12 && !error_)
        return false;
    losses_->lost[want.group]++;
    tally_->pass("line " + std::to_string(want.line) + ", " + what + ", charged to " + losses_->names[want.group]);
    expected_.pop_front();
    return true;
}

// =============================================================================
// Sram
// =============================================================================

static uint64_t lane_mask(uint8_t bw_n) {
    uint64_t mask = 0;
    for (int lane = 0; lane < 4; lane++)
        if (!((bw_n >> lane) & 1))
            mask |= 0x1FFull << (9 * lane);
    return mask;
}

void Sram::rising_edge(ps_t now, const SramPins &pins) {
    if (pins.cke_n)
        return;
    if (!pins.ce_n && pins.adv_ld_n)
        tally_->fail("sram: burst continue (adv_ld_n high) is not used by the relay");

    // Access of two edges ago completes now
    Access done = pipe_[1];
    pipe_[1] = pipe_[0];
    pipe_[0] = {!pins.ce_n, !pins.we_n, pins.addr & 0x3FFFFF, pins.bw_n, now};

    if (done.valid && done.write) {
        uint64_t mask = lane_mask(done.bw_n);
        if ((pins.dq_en & mask) != mask)
            tally_->fail("sram: write data not driven on every written lane");
        uint64_t &word = memory_[done.addr];
        word = (word & ~mask) | (pins.dq_out & mask);
        writes++;
        if (getenv("SRAM_TRACE"))
            fprintf(stderr, "sram write %06x = %09llx bw_n %x\n", done.addr,
                    (unsigned long long)word, done.bw_n);
    }

    // Pipelined NBT: read data follow the edge after the address edge, write
    // data are taken at the second edge after it
    Access read_access = pipe_[1];
    bool read = read_access.valid && !read_access.write && !pins.oe_n;
    uint64_t value = 0;
    if (read) {
        auto found = memory_.find(read_access.addr);
        value = found == memory_.end() ? 0 : found->second;
        reads++;
        if (getenv("SRAM_TRACE"))
            fprintf(stderr, "sram read  %06x = %09llx\n", read_access.addr, (unsigned long long)value);
    }
    changes_.push_back({read_access.time + window_start_, read, false, value});
    if (read)
        changes_.push_back({read_access.time + window_end_, true, true, 0});
}

void Sram::fire(ps_t now) {
    while (!changes_.empty() && changes_.front().time <= now) {
        Change change = changes_.front();
        changes_.pop_front();
        driving_ = change.driving;
        drive_value_ = change.value;
        if (change.garbage) {
            random_ ^= random_ << 13;
            random_ ^= random_ >> 7;
            random_ ^= random_ << 17;
            drive_value_ = random_ & ((1ull << 36) - 1);
        }
    }
}

uint64_t Sram::resolve(uint64_t dq_out, uint64_t dq_en) const {
    // Bus turnaround is a matter of board delays, which the timing budget
    // covers, so the relay's own drive simply wins at its pins here.
    const uint64_t all = (1ull << 36) - 1;
    dq_en &= all;
    uint64_t sram = driving_ ? drive_value_ : 0;
    return ((dq_out & dq_en) | (sram & ~dq_en)) & all;
}

// =============================================================================
// SpiMaster
// =============================================================================

static void push_bits(std::vector<uint8_t> &bits, uint32_t value, int count) {
    for (int i = count - 1; i >= 0; i--)
        bits.push_back((value >> i) & 1);
}

void SpiMaster::write(ps_t now, uint32_t addr, uint32_t data, Done done) {
    std::vector<uint8_t> bits;
    push_bits(bits, 0x02, 8);
    push_bits(bits, addr, 24);
    push_bits(bits, data, 32);
    start(now, bits, -1, done);
}

// Bursts use the address increment of the register port, one word after another
void SpiMaster::write_burst(ps_t now, uint32_t addr, const std::vector<uint32_t> &data, BurstDone done) {
    std::vector<uint8_t> bits;
    push_bits(bits, 0x02, 8);
    push_bits(bits, addr, 24);
    for (uint32_t word : data)
        push_bits(bits, word, 32);
    start(now, bits, -1, nullptr);
    burst_done_ = done;
}

void SpiMaster::read_burst(ps_t now, uint32_t addr, size_t words, BurstDone done) {
    std::vector<uint8_t> bits;
    push_bits(bits, 0x0B, 8);
    push_bits(bits, addr, 24);
    push_bits(bits, 0, 8);
    for (size_t i = 0; i < words; i++)
        push_bits(bits, 0, 32);
    start(now, bits, 40, nullptr);
    burst_done_ = done;
}

void SpiMaster::read(ps_t now, uint32_t addr, Done done) {
    std::vector<uint8_t> bits;
    push_bits(bits, 0x0B, 8);
    push_bits(bits, addr, 24);
    push_bits(bits, 0, 8 + 32);
    start(now, bits, 40, done);
}

void SpiMaster::start(ps_t now, const std::vector<uint8_t> &bits, int capture_from, Done done) {
    // Random start phase, so SCK sweeps across core_clk from transfer to transfer
    random_ ^= random_ << 13;
    random_ ^= random_ >> 7;
    random_ ^= random_ << 17;
    ps_t begin = (now > free_at_ ? now : free_at_) + (exact_next_ ? 0 : random_ % 10000);
    exact_next_ = false;

    bits_ = bits;
    capture_from_ = capture_from;
    captured_ = 0;
    done_ = done;
    burst_words_.clear();
    burst_done_ = nullptr;
    events_.push_back({begin, CS_FALL, 0});
    ps_t rise = begin + 2 * half_;
    for (size_t i = 0; i < bits.size(); i++) {
        events_.push_back({rise, RISE, (int)i});
        events_.push_back({rise + half_, FALL, (int)i});
        rise += 2 * half_;
    }
    ps_t last_fall = rise - half_;
    events_.push_back({last_fall + 2 * half_, CS_RISE, 0});
    events_.push_back({last_fall + 6 * half_, RELEASE, 0});
}

void SpiMaster::fire(ps_t now, uint8_t miso_before) {
    while (!events_.empty() && events_.front().time == now) {
        Event event = events_.front();
        events_.pop_front();
        switch (event.kind) {
        case CS_FALL:
            cs_n = 0;
            mosi = bits_[0];
            break;
        case RISE:
            if (capture_from_ >= 0 && event.bit >= capture_from_) {
                captured_ = (captured_ << 1) | (miso_before & 1);
                if ((event.bit - capture_from_) % 32 == 31)
                    burst_words_.push_back(captured_);
            }
            sck = 1;
            break;
        case FALL:
            sck = 0;
            if (event.bit + 1 < (int)bits_.size())
                mosi = bits_[event.bit + 1];
            break;
        case CS_RISE:
            cs_n = 1;
            mosi = 0;
            break;
        case RELEASE:
            free_at_ = now;
            if (done_) {
                Done done = done_;
                done_ = nullptr;
                done(captured_);
            } else if (burst_done_) {
                BurstDone done = burst_done_;
                burst_done_ = nullptr;
                done(burst_words_);
            }
            break;
        }
    }
}

// =============================================================================
// SpiFlash
// =============================================================================

// Part limits: READ (0x03) to 50 MHz, other commands to 133 MHz, CS high
// 50 ns, CS setup and hold 5 ns, MISO valid 6 ns and held 1.5 ns after SCK
// falling.
static const ps_t FLASH_READ_PERIOD = 20000;
static const ps_t FLASH_FAST_PERIOD = 7500;
static const ps_t FLASH_CS_HIGH = 50000;
static const ps_t FLASH_CS_SETUP = 5000;
static const ps_t FLASH_CS_HOLD = 5000;
static const ps_t FLASH_MISO_VALID = 6000;
static const ps_t FLASH_MISO_HOLD = 1500;
static const uint8_t FLASH_ID[3] = {0xEF, 0x40, 0x18};

const char *const SpiFlash::count_names[SpiFlash::COUNTS] = {
    "wren", "wrdi", "read", "status_read", "program", "erase_sector", "erase_block", "erase_chip",
    "write_status", "refused_protected", "refused_no_wel", "refused_locked", "ignored_busy",
    "aborted", "unknown", "wp_high"};

uint8_t flash_pattern(uint32_t addr, uint32_t seed) {
    uint32_t x = (addr * 0x9E3779B1u) ^ (seed * 0x85EBCA6Bu);
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    x ^= x >> 12;
    return x & 0xFF;
}

uint8_t SpiFlash::peek(uint32_t addr) const {
    auto found = pages_.find((addr & (SIZE - 1)) / PAGE);
    return found == pages_.end() ? 0xFF : found->second[addr % PAGE];
}

void SpiFlash::poke(uint32_t addr, uint8_t value) {
    std::vector<uint8_t> &page = pages_[(addr & (SIZE - 1)) / PAGE];
    if (page.empty())
        page.assign(PAGE, 0xFF);
    page[addr % PAGE] = value;
}

uint8_t SpiFlash::status(ps_t now) const {
    bool busy = now < busy_until_;
    // WEL stays set until the operation it enabled has finished
    return status_ | (busy ? 0x01 : 0) | (wel_ || busy ? 0x02 : 0);
}

// Status bits 4:2 (BP2..BP0), 5 (TB) and 6 (SEC) select the protected part.
// BP 1 to 6 protect 256 KB << (BP - 1) at the top, or at the bottom with TB
// set, and BP 7 the whole array. SEC set protects 4 KB << (BP - 1) instead,
// at most 32 KB.
bool SpiFlash::protected_range(uint32_t first, uint32_t last) const {
    int bp = (status_ >> 2) & 7;
    bool bottom = (status_ >> 5) & 1;
    bool sector = (status_ >> 6) & 1;
    if (bp == 0)
        return false;
    uint32_t size = SIZE;
    if (bp != 7)
        size = sector ? (4096u << std::min(bp - 1, 3)) : (0x40000u << (bp - 1));
    uint32_t low = bottom ? 0 : SIZE - size;
    uint32_t high = low + size - 1;
    return first <= high && last >= low;
}

void SpiFlash::fail(const std::string &what) {
    if (tally_)
        tally_->fail("flash: " + what);
}

void SpiFlash::edge(ps_t now, const FlashPins &before, const FlashPins &after) {
    wp_n_ = after.wp_n;
    if (after.wp_n && !before.wp_n)
        counts_[WP_HIGH]++;

    // Data out changes on SCK falling
    if (selected_ && before.sck && !after.sck) {
        last_edge_ = now;
        shift_out(now);
    }

    if (before.cs_n && !after.cs_n)
        begin(now, after.wp_n);
    if (!after.cs_n && !after.hold_n)
        fail("HOLD# low while selected");

    // Data in on SCK rising, from the value held before the edge
    if (selected_ && !before.sck && after.sck) {
        if (now - selected_at_ < FLASH_CS_SETUP)
            fail("SCK rising " + std::to_string(now - selected_at_) + " ps after CS falling");
        if (last_rise_ && (min_period_ == 0 || now - last_rise_ < min_period_))
            min_period_ = now - last_rise_;
        last_rise_ = now;
        last_edge_ = now;
        shift_ = (shift_ << 1) | (before.mosi & 1);
        if (++bits_ % 8 == 0)
            byte_in(now, shift_);
    }

    if (!before.cs_n && after.cs_n)
        end(now);
}

void SpiFlash::begin(ps_t now, uint8_t wp_n) {
    if (deselected_at_ && now - deselected_at_ < FLASH_CS_HIGH)
        fail("CS high for " + std::to_string(now - deselected_at_) + " ps");
    if (wp_n)
        counts_[WP_HIGH]++;
    selected_ = true;
    selected_at_ = now;
    last_rise_ = 0;
    last_edge_ = now;
    min_period_ = 0;
    bits_ = 0;
    shift_ = 0;
    bytes_.clear();
    ignored_ = false;
    output_ = false;
    out_bit_ = 0;
}

void SpiFlash::byte_in(ps_t now, uint8_t value) {
    bytes_.push_back(value);
    if (bytes_.size() == 1) {
        opcode_ = value;
        bool status_read = value == 0x05 || value == 0x35;
        if (now < busy_until_ && !status_read) {
            ignored_ = true;
            counts_[IGNORED_BUSY]++;
            return;
        }
        switch (value) {
        case 0x05:
        case 0x35:
        case 0x9F:
            output_ = true;
            read_addr_ = 0;
            break;
        case 0x03: case 0x0B: case 0x06: case 0x04: case 0x02: case 0x20: case 0x52:
        case 0xD8: case 0xC7: case 0x60: case 0x01:
            break;
        default:
            ignored_ = true;
            counts_[UNKNOWN]++;
        }
        return;
    }
    if (ignored_)
        return;

    // READ starts after the address, FAST READ after a dummy byte as well
    size_t data_from = opcode_ == 0x03 ? 4 : opcode_ == 0x0B ? 5 : 0;
    if (data_from && bytes_.size() == data_from) {
        read_addr_ = ((uint32_t)bytes_[1] << 16) | ((uint32_t)bytes_[2] << 8) | bytes_[3];
        output_ = true;
        counts_[READ]++;
    }
}

uint8_t SpiFlash::output_byte(ps_t now) {
    switch (opcode_) {
    case 0x05:
        return status(now);
    case 0x35:
        return 0x00;
    case 0x9F:
        return read_addr_ < 3 ? FLASH_ID[read_addr_++] : 0x00;
    default:
        return peek(read_addr_++);
    }
}

void SpiFlash::shift_out(ps_t now) {
    if (!output_ || ignored_)
        return;
    if (out_bit_ % 8 == 0)
        out_byte_ = output_byte(now);
    uint8_t bit = (out_byte_ >> (7 - out_bit_ % 8)) & 1;
    out_bit_++;

    // The previous bit is held 1.5 ns, then MISO is undefined until 6 ns
    random_ ^= random_ << 13;
    random_ ^= random_ >> 7;
    random_ ^= random_ << 17;
    miso_changes_.push_back({now + FLASH_MISO_HOLD, (uint8_t)(random_ & 1)});
    miso_changes_.push_back({now + FLASH_MISO_VALID, bit});
}

void SpiFlash::fire(ps_t now) {
    while (!miso_changes_.empty() && miso_changes_.front().time <= now) {
        miso = miso_changes_.front().value;
        miso_changes_.pop_front();
    }
}

void SpiFlash::end(ps_t now) {
    selected_ = false;
    deselected_at_ = now;
    if (bits_ && now - last_edge_ < FLASH_CS_HOLD)
        fail("CS rising " + std::to_string(now - last_edge_) + " ps after the last SCK edge");
    ps_t limit = opcode_ == 0x03 ? FLASH_READ_PERIOD : FLASH_FAST_PERIOD;
    if (bits_ >= 8 && min_period_ && min_period_ < limit) {
        char text[80];
        std::snprintf(text, sizeof text, "SCK period of %.3f ns in command %02x", min_period_ / 1000.0,
                      opcode_);
        fail(text);
    }
    if (bits_ < 8 || ignored_)
        return;
    if (opcode_ == 0x05 || opcode_ == 0x35) {
        counts_[STATUS_READ]++;
        return;
    }
    if (opcode_ == 0x03 || opcode_ == 0x0B || opcode_ == 0x9F)
        return;

    // Writing commands run only when CS rises after exactly their length
    size_t count = bytes_.size();
    bool exact;
    switch (opcode_) {
    case 0x01:
        exact = count == 2 || count == 3;
        break;
    case 0x20: case 0x52: case 0xD8:
        exact = count == 4;
        break;
    case 0x02:
        exact = count >= 5;
        break;
    default:
        exact = count == 1;
    }
    if (bits_ % 8 || !exact) {
        counts_[ABORTED]++;
        return;
    }
    if (opcode_ == 0x06 || opcode_ == 0x04) {
        wel_ = opcode_ == 0x06;
        counts_[opcode_ == 0x06 ? WREN : WRDI]++;
        return;
    }
    if (!wel_) {
        counts_[REFUSED_NO_WEL]++;
        return;
    }

    // A refused command clears WEL as well
    uint32_t addr = count >= 4 ? ((uint32_t)bytes_[1] << 16) | ((uint32_t)bytes_[2] << 8) | bytes_[3] : 0;
    if (opcode_ == 0x01) {
        if ((status_ & 0x80) && !wp_n_) {
            counts_[REFUSED_LOCKED]++;
            wel_ = false;
            return;
        }
        status_ = bytes_[1] & 0xFC;
        counts_[WRITE_STATUS]++;
        busy_until_ = now + status_time_;
        wel_ = false;
        return;
    }

    uint32_t first, last;
    ps_t length;
    int which;
    switch (opcode_) {
    case 0x02:
        first = addr & ~(PAGE - 1);
        last = first + PAGE - 1;
        length = page_time_;
        which = PROGRAM;
        break;
    case 0x20:
        first = addr & ~0xFFFu;
        last = first + 0xFFF;
        length = sector_time_;
        which = ERASE_SECTOR;
        break;
    case 0x52:
    case 0xD8: {
        uint32_t size = opcode_ == 0x52 ? 0x8000 : 0x10000;
        first = addr & ~(size - 1);
        last = first + size - 1;
        length = block_time_;
        which = ERASE_BLOCK;
        break;
    }
    default:
        first = 0;
        last = SIZE - 1;
        length = 4 * block_time_;
        which = ERASE_CHIP;
    }
    wel_ = false;
    if (protected_range(first, last)) {
        counts_[REFUSED_PROTECTED]++;
        return;
    }
    counts_[which]++;
    busy_until_ = now + length;

    // A page program wraps inside its page and keeps only the last 256 bytes
    if (opcode_ == 0x02) {
        size_t data = count - 4;
        size_t skip = data > PAGE ? data - PAGE : 0;
        for (size_t i = skip; i < data; i++) {
            uint32_t at = first | ((addr + i) & (PAGE - 1));
            poke(at, peek(at) & bytes_[4 + i]);
        }
        return;
    }
    for (uint32_t page = first / PAGE; page <= last / PAGE; page++)
        pages_.erase(page);
}
