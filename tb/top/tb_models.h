// =============================================================================
// tb_models.h : PHY, SRAM and SPI models of the top testbench
// =============================================================================

#ifndef TB_MODELS_H
#define TB_MODELS_H

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

typedef uint64_t ps_t;
static const ps_t NEVER = UINT64_MAX;

// -----------------------------------------------------------------------------
// Check tally of one case
// -----------------------------------------------------------------------------
struct Tally {
    int passed = 0;
    int failed = 0;
    int reported = 0;
    bool verbose = false;
    ps_t now = 0;

    void pass(const std::string &what) {
        passed++;
        if (verbose)
            std::printf("  %10.3f us  ok    %s\n", now / 1e6, what.c_str());
    }

    // a passed check that is printed even without verbose
    void summary(const std::string &what) {
        passed++;
        std::printf("  %10.3f us  ok    %s\n", now / 1e6, what.c_str());
    }

    void fail(const std::string &what) {
        failed++;
        // keep the log readable when one fault cascades
        if (++reported <= 40)
            std::printf("  %10.3f us  FAIL  %s\n", now / 1e6, what.c_str());
        else if (reported == 41)
            std::printf("  further failures not printed\n");
    }
};

uint32_t crc32_ieee(const uint8_t *data, size_t length);
std::string hex_bytes(const std::vector<uint8_t> &bytes, size_t limit = 64);

// -----------------------------------------------------------------------------
// Latency bookkeeping: end time of each received frame, by sequence number
// -----------------------------------------------------------------------------
struct Latency {
    std::unordered_map<uint64_t, ps_t> rx_end;
    uint64_t frames = 0;
    ps_t total = 0;
    ps_t worst = 0;
    int worst_line = 0;
    ps_t limit = 0;

    // Egress ports left out of the latency figures, and figures by class
    uint8_t exempt = 0;
    struct Class {
        uint64_t frames = 0;
        ps_t total = 0;
        ps_t worst = 0;
        int line = 0;
    };
    std::map<std::string, Class> classes;

    // Pin events of the stage trace, when one is written
    FILE *trace = nullptr;
};

// -----------------------------------------------------------------------------
// Frames that a domain reset may lose, counted by group name
// -----------------------------------------------------------------------------
struct Losses {
    std::vector<std::string> names;
    std::vector<uint64_t> lost;

    int find(const std::string &name) const {
        for (size_t i = 0; i < names.size(); i++)
            if (names[i] == name)
                return (int)i;
        return -1;
    }
    int add(const std::string &name) {
        int found = find(name);
        if (found >= 0)
            return found;
        names.push_back(name);
        lost.push_back(0);
        return (int)names.size() - 1;
    }
};

// -----------------------------------------------------------------------------
// RGMII PHY, receive side: drives RXC, RXD and RX_CTL of one port
// -----------------------------------------------------------------------------
// Data change every half period and RXC follows a quarter period later, as
// from a PHY with its internal RX clock delay on, so every edge is centred.
class PhyRx {
  public:
    void setup(int port, int ppm, ps_t origin, Latency *latency);
    void queue_frame(const std::vector<uint8_t> &frame, bool bad_fcs, uint64_t sequence);
    void queue_gap(uint64_t ns);
    bool busy() const { return active_ || !queue_.empty(); }
    uint64_t frames_sent = 0;
    ps_t first_start = NEVER;
    ps_t last_end = 0;
    ps_t next_event() const;
    void fire(ps_t now);

    // Start of the next queued frame held until the port's RX reset ends
    void hold_for_reset() { hold_next_ = true; }
    void reset_released();
    void set_tally(Tally *tally) { tally_ = tally; }

    uint8_t rxc = 0;
    uint8_t rxd = 0;
    uint8_t rx_ctl = 0;

  private:
    struct Item {
        std::vector<uint8_t> wire;
        uint64_t gap_halves;
        uint64_t sequence;
        bool after_reset;
    };

    ps_t time_of(uint64_t half) const { return origin_ + (half * half_fs_) / 1000; }

    int port_ = 0;
    uint64_t half_fs_ = 4000000;
    ps_t quarter_ = 2000;
    ps_t origin_ = 0;
    uint64_t half_ = 0;
    bool clock_next_ = false;
    std::deque<Item> queue_;
    uint64_t pending_gap_ = 0;
    std::vector<uint8_t> wire_;
    uint64_t sequence_ = 0;
    size_t position_ = 0;
    bool active_ = false;
    uint64_t start_after_ = 0;
    Latency *latency_ = nullptr;

    Tally *tally_ = nullptr;
    bool hold_next_ = false;
    bool released_ = false;
    uint64_t first_half_ = 0;
};

// -----------------------------------------------------------------------------
// RGMII PHY, transmit side: checks TXC, TXD and TX_CTL of one port
// -----------------------------------------------------------------------------
class PhyTx {
  public:
    struct Expected {
        std::vector<uint8_t> frame;
        std::vector<uint8_t> mask;
        int line;
        uint64_t rx_sequence;
        int group;
        int ingress;
        bool any_order;
        std::string latency_class;
    };

    void setup(int port, Tally *tally, Latency *latency) {
        port_ = port;
        tally_ = tally;
        latency_ = latency;
    }
    void expect(const std::vector<uint8_t> &frame, const std::vector<uint8_t> &mask, int line,
                uint64_t rx_sequence, int group = -1, int ingress = -1, bool any_order = false,
                const std::string &latency_class = "") {
        expected_.push_back({frame, mask, line, rx_sequence, group, ingress, any_order, latency_class});
    }
    void expect_anywhere(const std::vector<uint8_t> &frame, const std::vector<uint8_t> &mask, int line) {
        anywhere_.push_back({frame, mask, line, 0, -1, -1, true});
    }
    bool waiting() const { return exact_waiting() || !anywhere_.empty(); }
    size_t missing() const { return expected_.size() + anywhere_.size(); }
    void flush_missing();
    void edge(ps_t now, bool rising, uint8_t txd, bool tx_ctl);
    int frames_seen = 0;
    ps_t first_start = NEVER;
    ps_t last_start = 0;
    uint64_t shortest_gap = UINT64_MAX;

    // Frames that may be lost, and frames cut on the wire by a TX reset
    void set_losses(Losses *losses) { losses_ = losses; }
    bool lossy_waiting() const { return expected_.size() > 0 && !exact_waiting(); }
    uint64_t settle_group(int group);
    void tx_reset_seen() {
        if (in_frame_)
            reset_in_frame_ = true;
    }
    ps_t last_active = 0;

  private:
    void finish();
    bool matches(const Expected &want, const std::vector<uint8_t> &frame, size_t &first) const;
    bool finish_cut();
    void settle_lossy(const std::vector<uint8_t> &frame);
    bool exact_waiting() const;

    int port_ = 0;
    Tally *tally_ = nullptr;
    Latency *latency_ = nullptr;
    Losses *losses_ = nullptr;
    bool reset_in_frame_ = false;
    ps_t frame_start_ = 0;
    std::deque<Expected> expected_;
    std::deque<Expected> anywhere_;
    std::vector<uint8_t> bytes_;
    bool enable_ = false;
    bool in_frame_ = false;
    bool error_ = false;
    uint8_t low_ = 0;
    uint64_t idle_bytes_ = 1000;
};

// -----------------------------------------------------------------------------
// Pipelined NBT SRAM, 4 M x 36, read data driven after the edge that follows the
// address edge, write data taken at the second edge
// -----------------------------------------------------------------------------
// The relay's pins have no delays in simulation, so read data are placed where
// the capture flip-flops see them on the board: valid from window_start to
// window_end after the rising edge that took the address, and random outside
// that window. The window must start after the next edge and last at most one
// period.
struct SramPins {
    uint32_t addr;
    uint64_t dq_out;
    uint64_t dq_en;
    uint8_t we_n, bw_n, ce_n, adv_ld_n, oe_n, cke_n;
};

class Sram {
  public:
    void setup(ps_t window_start, ps_t window_end, uint64_t seed, Tally *tally) {
        window_start_ = window_start;
        window_end_ = window_end;
        random_ = seed | 1;
        tally_ = tally;
    }
    void rising_edge(ps_t now, const SramPins &pins);
    ps_t next_event() const { return changes_.empty() ? NEVER : changes_.front().time; }
    void fire(ps_t now);
    uint64_t resolve(uint64_t dq_out, uint64_t dq_en) const;
    uint64_t reads = 0;
    uint64_t writes = 0;

  private:
    struct Access {
        bool valid;
        bool write;
        uint32_t addr;
        uint8_t bw_n;
        ps_t time;
    };
    struct Change {
        ps_t time;
        bool driving;
        bool garbage;
        uint64_t value;
    };

    std::unordered_map<uint32_t, uint64_t> memory_;
    Access pipe_[2] = {{false, false, 0, 0, 0}, {false, false, 0, 0, 0}};
    ps_t window_start_ = 17911;
    ps_t window_end_ = 21409;
    uint64_t random_ = 1;
    Tally *tally_ = nullptr;
    bool driving_ = false;
    uint64_t drive_value_ = 0;
    std::deque<Change> changes_;
};

// -----------------------------------------------------------------------------
// SPI master, mode 0, one transfer at a time
// -----------------------------------------------------------------------------
// MISO is sampled at the rising edge itself, the latest point the interface
// allows, from the value the relay held just before that edge.
class SpiMaster {
  public:
    typedef std::function<void(uint32_t)> Done;
    typedef std::function<void(const std::vector<uint32_t> &)> BurstDone;

    void setup(ps_t half_period, uint64_t seed) {
        half_ = half_period;
        random_ = seed | 1;
    }
    bool idle() const { return events_.empty(); }
    // The next transfer starts at once, without the random offset
    void start_exact() { exact_next_ = true; }
    void write(ps_t now, uint32_t addr, uint32_t data, Done done);
    void write_burst(ps_t now, uint32_t addr, const std::vector<uint32_t> &data, BurstDone done);
    void read_burst(ps_t now, uint32_t addr, size_t words, BurstDone done);
    void read(ps_t now, uint32_t addr, Done done);
    ps_t next_event() const { return events_.empty() ? NEVER : events_.front().time; }
    void fire(ps_t now, uint8_t miso_before);

    uint8_t sck = 0;
    uint8_t cs_n = 1;
    uint8_t mosi = 0;

  private:
    enum Kind { CS_FALL, RISE, FALL, CS_RISE, RELEASE };
    struct Event {
        ps_t time;
        Kind kind;
        int bit;
    };

    void start(ps_t now, const std::vector<uint8_t> &bits, int capture_from, Done done);

    ps_t half_ = 40000;
    uint64_t random_ = 1;
    ps_t free_at_ = 0;
    bool exact_next_ = false;
    std::deque<Event> events_;
    std::vector<uint8_t> bits_;
    int capture_from_ = -1;
    uint32_t captured_ = 0;
    Done done_;
    std::vector<uint32_t> burst_words_;
    BurstDone burst_done_;
};

// -----------------------------------------------------------------------------
// Configuration flash, 128 Mbit SPI NOR, single-bit commands
// -----------------------------------------------------------------------------
// Busy times are far shorter than a real part's, so that an update fits in a
// simulation. The relay must poll the status register, so only the order of
// events depends on them.
uint8_t flash_pattern(uint32_t addr, uint32_t seed);

struct FlashPins {
    uint8_t sck, cs_n, mosi, wp_n, hold_n;
};

class SpiFlash {
  public:
    static const uint32_t SIZE = 1u << 24;
    static const uint32_t PAGE = 256;

    enum Count {
        WREN, WRDI, READ, STATUS_READ, PROGRAM, ERASE_SECTOR, ERASE_BLOCK, ERASE_CHIP,
        WRITE_STATUS, REFUSED_PROTECTED, REFUSED_NO_WEL, REFUSED_LOCKED, IGNORED_BUSY,
        ABORTED, UNKNOWN, WP_HIGH, COUNTS
    };
    static const char *const count_names[COUNTS];

    void setup(Tally *tally, uint64_t seed) {
        tally_ = tally;
        random_ = seed | 1;
    }
    void edge(ps_t now, const FlashPins &before, const FlashPins &after);
    ps_t next_event() const { return miso_changes_.empty() ? NEVER : miso_changes_.front().time; }
    void fire(ps_t now);

    // Back door for the vectors
    uint8_t peek(uint32_t addr) const;
    void poke(uint32_t addr, uint8_t value);
    uint8_t status(ps_t now) const;
    void set_status(uint8_t value) { status_ = value & 0xFC; }
    void set_busy_times(ps_t page, ps_t sector, ps_t block, ps_t status_write) {
        page_time_ = page;
        sector_time_ = sector;
        block_time_ = block;
        status_time_ = status_write;
    }
    bool protected_range(uint32_t first, uint32_t last) const;
    uint64_t count(int which) const { return counts_[which]; }

    uint8_t miso = 1;

  private:
    void begin(ps_t now, uint8_t wp_n);
    void end(ps_t now);
    void byte_in(ps_t now, uint8_t value);
    void shift_out(ps_t now);
    uint8_t output_byte(ps_t now);
    void fail(const std::string &what);

    Tally *tally_ = nullptr;
    uint64_t random_ = 1;
    std::unordered_map<uint32_t, std::vector<uint8_t>> pages_;
    uint8_t status_ = 0;
    uint8_t wp_n_ = 0;
    bool wel_ = false;
    ps_t busy_until_ = 0;
    ps_t page_time_ = 60 * 1000000ull;
    ps_t sector_time_ = 200 * 1000000ull;
    ps_t block_time_ = 600 * 1000000ull;
    ps_t status_time_ = 40 * 1000000ull;
    uint64_t counts_[COUNTS] = {};

    // Transfer in progress
    bool selected_ = false;
    ps_t deselected_at_ = 0;
    ps_t selected_at_ = 0;
    ps_t last_rise_ = 0;
    ps_t last_edge_ = 0;
    int bits_ = 0;
    uint8_t shift_ = 0;
    std::vector<uint8_t> bytes_;
    uint8_t opcode_ = 0;
    bool ignored_ = false;
    bool output_ = false;
    int out_bit_ = 0;
    uint8_t out_byte_ = 0;
    uint32_t read_addr_ = 0;
    ps_t min_period_ = 0;

    struct MisoChange {
        ps_t time;
        uint8_t value;
    };
    std::deque<MisoChange> miso_changes_;
};

#endif
