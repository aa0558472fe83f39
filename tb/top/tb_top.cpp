// =============================================================================
// tb_top.cpp : relay_top testbench running test vector files
// =============================================================================

#include "Vrelay_top.h"
#include "Vrelay_top___024root.h"
#include "verilated.h"

// A public signal keeps relay_top as a class of its own
#if __has_include("Vrelay_top_relay_top.h")
#include "Vrelay_top_relay_top.h"
#endif

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "tb_models.h"
#include "tb_stages.h"

// -----------------------------------------------------------------------------
// Options
// -----------------------------------------------------------------------------
struct Options {
    std::vector<std::string> cases;
    int ppm[8] = {100, -100, 60, -45, 25, -80, 5, -20};
    ps_t sram_window_start = 17911;
    ps_t sram_window_end = 21409;
    uint64_t max_us = 200000;
    uint64_t end_drain_us = 1000;
    uint64_t seed = 1;
    bool verbose = false;
    bool progress = false;
    bool rates = false;
    FILE *stages = nullptr;
};

static const ps_t US = 1000000;
static const uint32_t REG_SOFT_RESET = 0x000006;
static const uint32_t REG_COUNTER_SELECT = 0x000060;
static const uint32_t REG_COUNTER_LO = 0x000061;
static const uint32_t REG_COUNTER_HI = 0x000062;

// =============================================================================
// Test vector commands
// =============================================================================

enum Op { SPI_WRITE, SPI_READ, SPI_POLL, RX, RX_BAD_FCS, RX_GAP, EXPECT, COUNTER, WAIT_US, DRAIN, RESET, LATENCY_LIMIT,
          LATENCY_CLASS, END, LOSSY, LOST, COUNTER_RANGE, IDENTITY, RELEASE, BOARD_RESET, RX_AFTER_RESET };

// Flash model and pin commands, numbered apart from the others
enum FlashOp {
    FLASH_FILL = 100, FLASH_WRITE, FLASH_COMPARE, FLASH_DATA, FLASH_STATUS, FLASH_STATUS_CHECK,
    FLASH_BUSY, FLASH_COUNT, PIN, PIN_POLL, PIN_FALLS, SPI_BURST, SPI_READ_BURST, EXPECT_ANY, EXPECT_ANYWHERE
};

struct Command {
    Op op;
    int line;
    int port = 0;
    uint64_t a = 0;
    uint64_t b = 0;
    uint64_t c = 0xFFFFFFFFull;
    uint64_t d = 0;
    std::vector<uint8_t> frame;
    std::vector<uint8_t> mask;
    std::string group;
    std::vector<std::pair<int64_t, std::string>> terms;
    std::vector<uint32_t> burst;
};

static bool parse_number(const std::string &text, int base, uint64_t &value) {
    if (text.empty())
        return false;
    char *end = nullptr;
    value = std::strtoull(text.c_str(), &end, base);
    return *end == 0;
}

static bool parse_frame(const std::string &text, std::vector<uint8_t> &frame) {
    if (text.size() % 2 || text.empty())
        return false;
    frame.clear();
    for (size_t i = 0; i < text.size(); i += 2) {
        uint64_t byte;
        if (!parse_number(text.substr(i, 2), 16, byte))
            return false;
        frame.push_back((uint8_t)byte);
    }
    return true;
}

static int reset_bit(const std::string &domain) {
    if (domain.size() == 3 && domain.compare(0, 2, "rx") == 0 && domain[2] >= '0' && domain[2] <= '7')
        return domain[2] - '0';
    if (domain == "tx")
        return 8;
    if (domain == "lookup")
        return 9;
    if (domain == "sram")
        return 10;
    return -1;
}

// -----------------------------------------------------------------------------
// Domain reset probes
// -----------------------------------------------------------------------------
// Domains 0 to 10 follow the SOFT_RESET bits; the core domain has no bit.
static const int CORE_DOMAIN = 11;
static const int DOMAINS = 12;

static int release_domain(const std::string &domain) {
    return domain == "core" ? CORE_DOMAIN : reset_bit(domain);
}

// The resets of the logic behind each port: the MACs take their domain's
// reset held through the counter clear, the rest take it from clock_reset.
static bool domain_in_reset(Vrelay_top *top, int domain) {
    Vrelay_top___024root *root = top->rootp;
    if (domain < 8)
        return (root->relay_top__DOT__core__DOT__mac_rx_rst >> domain) & 1;
    switch (domain) {
    case 8:
        return root->relay_top__DOT__core__DOT__mac_tx_rst != 0;
    case 9:
        return root->relay_top__DOT__lookup_rst;
    case 10:
        return root->relay_top__DOT__sram_rst;
    default:
        return root->relay_top__DOT__core_rst;
    }
}

// -----------------------------------------------------------------------------
// Flash model and pin commands
// -----------------------------------------------------------------------------
static const char *const PIN_NAMES[] = {"irq_n", "reconfig_n", "flash_cs_n", "flash_wp_n", "flash_hold_n"};
static const int PIN_COUNT = 5;

static int pin_index(const std::string &name) {
    for (int i = 0; i < PIN_COUNT; i++)
        if (name == PIN_NAMES[i])
            return i;
    return -1;
}

// Returns 1 for a good line, -1 for a bad one and 0 when the name is not one of these
static int parse_flash_command(const std::vector<std::string> &words, Command &command) {
    const std::string &name = words[0];
    size_t args = words.size() - 1;
    bool ok;
    if (name == "flash_fill" && args == 3) {
        command.op = (Op)FLASH_FILL;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b) &&
             parse_number(words[3], 16, command.c);
    } else if (name == "flash_compare" && args == 3) {
        command.op = (Op)FLASH_COMPARE;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b) &&
             (words[3] == "erased" || parse_number(words[3], 16, command.c));
        command.d = words[3] == "erased";
    } else if ((name == "flash_write" || name == "flash_data") && args == 2) {
        command.op = (Op)(name == "flash_write" ? FLASH_WRITE : FLASH_DATA);
        ok = parse_number(words[1], 16, command.a) && parse_frame(words[2], command.frame);
    } else if (name == "flash_status" && args == 1) {
        command.op = (Op)FLASH_STATUS;
        ok = parse_number(words[1], 16, command.a) && command.a < 0x100;
    } else if (name == "flash_status_check" && (args == 1 || args == 2)) {
        command.op = (Op)FLASH_STATUS_CHECK;
        command.b = 0xFF;
        ok = parse_number(words[1], 16, command.a) && (args == 1 || parse_number(words[2], 16, command.b));
    } else if (name == "flash_busy" && args == 4) {
        command.op = (Op)FLASH_BUSY;
        ok = parse_number(words[1], 10, command.a) && parse_number(words[2], 10, command.b) &&
             parse_number(words[3], 10, command.c) && parse_number(words[4], 10, command.d);
    } else if (name == "flash_count" && args == 2) {
        command.op = (Op)FLASH_COUNT;
        command.a = SpiFlash::COUNTS;
        for (int i = 0; i < SpiFlash::COUNTS; i++)
            if (words[1] == SpiFlash::count_names[i])
                command.a = i;
        ok = command.a < SpiFlash::COUNTS && parse_number(words[2], 10, command.b);
    } else if ((name == "pin" && args == 2) || (name == "pin_poll" && args == 3) ||
               (name == "pin_falls" && args == 2)) {
        command.op = (Op)(name == "pin" ? PIN : name == "pin_poll" ? PIN_POLL : PIN_FALLS);
        int index = pin_index(words[1]);
        command.port = index;
        ok = index >= 0 && parse_number(words[2], 10, command.b) &&
             (name == "pin_falls" || command.b < 2) && (args == 2 || parse_number(words[3], 10, command.d));
    } else if ((name == "expect_any" || name == "expect_anywhere") && (args == 2 || args == 3)) {
        command.op = (Op)(name == "expect_any" ? EXPECT_ANY : EXPECT_ANYWHERE);
        uint64_t port;
        ok = parse_number(words[1], 10, port) && port < 8 && parse_frame(words[2], command.frame);
        if (ok && args == 3)
            ok = parse_frame(words[3], command.mask) && command.mask.size() == command.frame.size();
        command.port = (int)port;
    } else if ((name == "spi_burst" || name == "spi_read_burst") && args >= 2) {
        command.op = (Op)(name == "spi_burst" ? SPI_BURST : SPI_READ_BURST);
        ok = parse_number(words[1], 16, command.a);
        for (size_t i = 2; ok && i < words.size(); i++) {
            uint64_t word;
            ok = parse_number(words[i], 16, word) && word <= 0xFFFFFFFFull;
            for (int shift = 24; ok && shift >= 0; shift -= 8)
                command.frame.push_back((word >> shift) & 0xFF);
        }
    } else {
        return 0;
    }
    return ok ? 1 : -1;
}

// Returns an empty string on success, else the reason the line was refused.
static std::string parse_line(const std::string &raw, int number, std::vector<Command> &out) {
    std::string text = raw.substr(0, raw.find('#'));
    std::istringstream stream(text);
    std::vector<std::string> words;
    for (std::string word; stream >> word;)
        words.push_back(word);
    if (words.empty())
        return "";

    const std::string &name = words[0];
    size_t args = words.size() - 1;
    Command command;
    command.line = number;
    bool ok = true;
    uint64_t value = 0;

    if (name == "spi_write" && args >= 2) {
        // more than one data word makes a burst to consecutive addresses
        command.op = SPI_WRITE;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b);
        for (size_t i = 2; ok && args > 2 && i < words.size(); i++) {
            ok = parse_number(words[i], 16, value) && value <= 0xFFFFFFFFull;
            command.burst.push_back((uint32_t)value);
        }
    } else if (name == "spi_read" && (args == 2 || args == 3)) {
        command.op = SPI_READ;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b) &&
             (args == 2 || parse_number(words[3], 16, command.c));
    } else if (name == "spi_poll" && args == 4) {
        command.op = SPI_POLL;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b) &&
             parse_number(words[3], 16, command.c) && parse_number(words[4], 10, command.d);
    } else if ((name == "rx" || name == "rx_bad_fcs") && args == 2) {
        command.op = name == "rx" ? RX : RX_BAD_FCS;
        ok = parse_number(words[1], 10, value) && value < 8 && parse_frame(words[2], command.frame);
        command.port = (int)value;
    } else if (name == "expect" && (args == 2 || args == 3)) {
        command.op = EXPECT;
        ok = parse_number(words[1], 10, value) && value < 8 && parse_frame(words[2], command.frame);
        if (ok && args == 3)
            ok = parse_frame(words[3], command.mask) && command.mask.size() == command.frame.size();
        command.port = (int)value;
    } else if (name == "rx_gap" && args == 2) {
        command.op = RX_GAP;
        ok = parse_number(words[1], 10, value) && value < 8 && parse_number(words[2], 10, command.a);
        command.port = (int)value;
    } else if (name == "counter" && args >= 2) {
        command.op = COUNTER;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b);
        // terms +GROUP, -GROUP or with a decimal weight, -66*GROUP
        for (size_t i = 3; ok && i < words.size(); i++) {
            const std::string &term = words[i];
            size_t star = term.find('*');
            uint64_t weight = 1;
            ok = term.size() > 1 && (term[0] == '+' || term[0] == '-');
            if (ok && star != std::string::npos)
                ok = parse_number(term.substr(1, star - 1), 10, weight) && star + 1 < term.size();
            std::string group = term.substr(star == std::string::npos ? 1 : star + 1);
            command.terms.push_back({(term[0] == '+' ? 1 : -1) * (int64_t)weight, group});
        }
    } else if (name == "counter_range" && args == 3) {
        command.op = COUNTER_RANGE;
        ok = parse_number(words[1], 16, command.a) && parse_number(words[2], 16, command.b) &&
             parse_number(words[3], 16, command.c) && command.b <= command.c;
    } else if (name == "identity" && args == 0) {
        command.op = IDENTITY;
    } else if (name == "lossy" && args == 1) {
        command.op = LOSSY;
        command.group = words[1];
    } else if (name == "lost" && args == 3) {
        command.op = LOST;
        command.group = words[1];
        ok = parse_number(words[2], 10, command.b) && parse_number(words[3], 10, command.c) && command.b <= command.c;
    } else if (name == "release" && args == 2) {
        command.op = RELEASE;
        int domain = release_domain(words[1]);
        ok = domain >= 0 && parse_number(words[2], 10, command.b);
        command.a = domain;
    } else if (name == "board_reset" && args == 1) {
        command.op = BOARD_RESET;
        ok = parse_number(words[1], 10, command.a) && command.a > 0;
    } else if (name == "rx_after_reset" && args == 1) {
        command.op = RX_AFTER_RESET;
        ok = parse_number(words[1], 10, value) && value < 8;
        command.port = (int)value;
    } else if ((name == "wait_us" || name == "drain") && args == 1) {
        command.op = name == "drain" ? DRAIN : WAIT_US;
        ok = parse_number(words[1], 10, command.a);
    } else if (name == "reset" && args == 1) {
        command.op = RESET;
        int bit = reset_bit(words[1]);
        ok = bit >= 0;
        command.a = bit;
    } else if (name == "latency_limit" && args >= 1) {
        // egress ports listed after the limit are left out of the figures
        command.op = LATENCY_LIMIT;
        ok = parse_number(words[1], 10, command.a);
        for (size_t i = 2; ok && i < words.size(); i++) {
            ok = parse_number(words[i], 10, value) && value < 8;
            command.b |= 1ull << value;
        }
    } else if (name == "latency_class" && args >= 1) {
        // the name is the rest of the line, one space between words
        command.op = LATENCY_CLASS;
        command.group = words[1];
        for (size_t i = 2; i < words.size(); i++)
            command.group += " " + words[i];
    } else if (name == "end" && args == 0) {
        command.op = END;
    } else if (int found = parse_flash_command(words, command)) {
        ok = found > 0;
    } else {
        return "unknown command or wrong argument count: " + text;
    }
    if (!ok)
        return "bad argument: " + text;
    out.push_back(command);
    return "";
}

// =============================================================================
// One case
// =============================================================================

class Bench {
  public:
    Bench(const Options &options, const std::vector<Command> &commands, Tally &tally);
    void run();

  private:
    ps_t next_time();
    void apply_inputs();
    void observe(bool edges);
    void step_commands();
    bool quiet() const;
    FlashPins flash_pins() const;
    uint8_t pin_value(int index) const;
    void observe_flash();
    bool step_flash(const Command &command);

    // Domain resets and lossy frames
    struct CounterReads {
        std::vector<uint32_t> indices;
        std::vector<uint64_t> values;
        bool wide = false;
        std::function<void(const std::vector<uint64_t> &, bool)> done;
    };
    void watch_resets();
    void report_rates();
    void read_counters(std::shared_ptr<CounterReads> reads);
    void check_identity(const std::string &where, const std::vector<uint64_t> &values);
    bool step_blocked_reset(const Command &command);
    bool start_reset_command(const Command &command, const std::string &where);

    const Options &options_;
    const std::vector<Command> &commands_;
    Tally &tally_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vrelay_top> top_;
    uint64_t ticks_per_ps_ = 1;

    PhyRx rx_[8];
    PhyTx tx_[8];
    Latency latency_;
    StageTrace stages_;
    uint64_t rx_sequence_ = 0;
    Sram sram_;
    SpiMaster spi_;
    SpiFlash flash_;
    FlashPins last_flash_ = {0, 1, 0, 0, 1};
    uint8_t last_pins_[PIN_COUNT] = {};
    uint64_t pin_falls_[PIN_COUNT] = {};
    bool flash_live_ = false;

    ps_t now_ = 0;
    ps_t clock_at_ = 0;
    ps_t reset_release_ = US;
    ps_t wake_at_ = NEVER;
    ps_t deadline_ = NEVER;

    size_t pc_ = 0;
    bool blocked_ = false;
    bool finished_ = false;
    bool ending_ = false;

    uint8_t last_txc_ = 0;
    uint8_t last_sram_ck_ = 0;
    uint32_t last_txd_ = 0;
    uint8_t last_tx_ctl_ = 0;
    SramPins last_sram_ = {};
    uint8_t last_miso_ = 0;
    uint64_t evaluations_ = 0;

    Losses losses_;
    int lossy_group_ = -1;
    std::string latency_class_;
    int last_rx_port_ = -1;
    bool armed_[DOMAINS] = {};
    bool seen_high_[DOMAINS] = {};
    bool released_[DOMAINS] = {};
    ps_t released_at_[DOMAINS] = {};
    ps_t activity_at_ = 0;
    std::map<uint32_t, uint64_t> counter_cache_;
};

Bench::Bench(const Options &options, const std::vector<Command> &commands, Tally &tally)
    : options_(options), commands_(commands), tally_(tally) {
    context_.reset(new VerilatedContext);
    context_->randReset(0);
    top_.reset(new Vrelay_top(context_.get()));

    int precision = context_->timeprecision();
    if (precision > -12) {
        std::fprintf(stderr, "tb_top: time precision 1e%d s is coarser than 1 ps\n", precision);
        std::exit(2);
    }
    for (int p = precision; p < -12; p++)
        ticks_per_ps_ *= 10;

    uint64_t seed = options.seed * 0x9E3779B97F4A7C15ull;
    for (int port = 0; port < 8; port++) {
        seed ^= seed >> 29;
        seed *= 0xBF58476D1CE4E5B9ull;
        rx_[port].setup(port, options.ppm[port], 100000 + seed % 8000, &latency_);
        tx_[port].setup(port, &tally_, &latency_);
        rx_[port].set_tally(&tally_);
        tx_[port].set_losses(&losses_);
    }
    latency_.trace = options.stages;
    stages_.open(options.stages);
    sram_.setup(options.sram_window_start, options.sram_window_end, options.seed, &tally_);
    spi_.setup(40000, options.seed);
    flash_.setup(&tally_, options.seed);

    top_->clk_25m = 0;
    top_->board_reset_n = 0;
    top_->spi_cs_n = 1;
    top_->spi_sck = 0;
    top_->spi_mosi = 0;
    top_->flash_miso = 0;
    top_->rgmii_rxc = 0;
    top_->rgmii_rx_ctl = 0;
    top_->rgmii_rxd = 0;
    top_->sram_dq = 0;
    top_->access_mdio = 1;
    top_->core_mdio = 1;
}

// -----------------------------------------------------------------------------
// Event loop
// -----------------------------------------------------------------------------
ps_t Bench::next_time() {
    ps_t next = std::min({clock_at_, sram_.next_event(), spi_.next_event(), flash_.next_event(), wake_at_});
    if (reset_release_ > now_)
        next = std::min(next, reset_release_);
    for (int port = 0; port < 8; port++)
        next = std::min(next, rx_[port].next_event());
    if (top_->eventsPending()) {
        ps_t rtl = (top_->nextTimeSlot() + ticks_per_ps_ - 1) / ticks_per_ps_;
        next = std::min(next, rtl);
    }
    return std::max(next, now_);
}

void Bench::apply_inputs() {
    if (clock_at_ == now_) {
        top_->clk_25m ^= 1;
        clock_at_ += 20000;
    }
    if (now_ >= reset_release_)
        top_->board_reset_n = 1;

    uint8_t rxc = 0, rx_ctl = 0;
    uint32_t rxd = 0;
    for (int port = 0; port < 8; port++) {
        if (rx_[port].next_event() == now_)
            rx_[port].fire(now_);
        rxc |= rx_[port].rxc << port;
        rx_ctl |= rx_[port].rx_ctl << port;
        rxd |= (uint32_t)rx_[port].rxd << (4 * port);
    }
    top_->rgmii_rxc = rxc;
    top_->rgmii_rx_ctl = rx_ctl;
    top_->rgmii_rxd = rxd;

    if (spi_.next_event() == now_)
        spi_.fire(now_, last_miso_);
    top_->spi_sck = spi_.sck;
    top_->spi_cs_n = spi_.cs_n;
    top_->spi_mosi = spi_.mosi;

    if (sram_.next_event() == now_)
        sram_.fire(now_);

    if (flash_.next_event() == now_)
        flash_.fire(now_);
    top_->flash_miso = flash_.miso;

    // MDIO idles high through the board pull-ups
    top_->access_mdio = top_->access_mdio__en ? top_->access_mdio__out : 1;
    top_->core_mdio = top_->core_mdio__en ? top_->core_mdio__out : 1;
}

void Bench::observe(bool edges) {
    // TX edges, with the data held just before each edge
    uint8_t txc = edges ? top_->rgmii_txc : last_txc_;
    uint8_t changed = txc ^ last_txc_;
    for (int port = 0; changed && port < 8; port++)
        if ((changed >> port) & 1)
            tx_[port].edge(now_, (txc >> port) & 1, (last_txd_ >> (4 * port)) & 0xF, (last_tx_ctl_ >> port) & 1);

    if (edges)
        observe_flash();

    // SRAM clock edge, pins as they were before it
    if (edges && top_->sram_ck && !last_sram_ck_)
        sram_.rising_edge(now_, last_sram_);

    uint64_t dq = sram_.resolve(top_->sram_dq__out, top_->sram_dq__en);
    if (dq != top_->sram_dq) {
        top_->sram_dq = dq;
        top_->eval();
    }

    last_txc_ = top_->rgmii_txc;
    last_txd_ = top_->rgmii_txd;
    last_tx_ctl_ = top_->rgmii_tx_ctl;
    last_sram_ck_ = top_->sram_ck;
    last_sram_ = {top_->sram_addr, top_->sram_dq__out, top_->sram_dq__en, top_->sram_we_n,
                  top_->sram_bw_n, top_->sram_ce_n, top_->sram_adv_ld_n, top_->sram_oe_n,
                  top_->sram_cke_n};
    last_miso_ = top_->spi_miso;
}

void Bench::run() {
    top_->eval();
    observe(false);
    while (!finished_) {
        ps_t next = next_time();
        if (next > options_.max_us * US) {
            tally_.fail("case time limit of " + std::to_string(options_.max_us) + " us reached at line " +
                        std::to_string(pc_ < commands_.size() ? commands_[pc_].line : -1));
            break;
        }
        if (options_.progress && next / (100 * US) != now_ / (100 * US)) {
            std::printf("  %10.3f us  at line %d, %" PRIu64 " evaluations\n", next / 1e6, commands_[pc_].line,
                        evaluations_);
            std::fflush(stdout);
        }
        now_ = next;
        tally_.now = now_;
        context_->time(now_ * ticks_per_ps_);
        apply_inputs();
        top_->eval();
        evaluations_++;
        observe(true);
        stages_.sample(top_->rootp, now_);
        watch_resets();
        step_commands();
    }
    for (int port = 0; port < 8; port++)
        tx_[port].flush_missing();
    if (latency_.frames)
        std::printf("  latency, last byte in to first byte out: %" PRIu64 " frames, mean %.1f ns, "
                    "worst %.1f ns (line %d)\n",
                    latency_.frames, latency_.total / 1000.0 / latency_.frames, latency_.worst / 1000.0,
                    latency_.worst_line);
    int width = 30;
    for (const auto &entry : latency_.classes)
        width = std::max(width, (int)entry.first.size());
    if (latency_.classes.size() > 1)
        for (const auto &entry : latency_.classes)
            std::printf("    %-*s %5" PRIu64 " frames, mean %.1f ns, worst %.1f ns (line %d)\n", width,
                        entry.first.c_str(), entry.second.frames, entry.second.total / 1000.0 / entry.second.frames,
                        entry.second.worst / 1000.0, entry.second.line);
    if (options_.rates)
        report_rates();
    top_->final();
}

// -----------------------------------------------------------------------------
// Command execution
// -----------------------------------------------------------------------------
bool Bench::quiet() const {
    bool lossy = false;
    for (int port = 0; port < 8; port++) {
        if (rx_[port].busy() || tx_[port].waiting())
            return false;
        lossy |= tx_[port].lossy_waiting();
    }
    // Lossy frames still queued are settled only after 20 us without traffic
    return !lossy || now_ >= activity_at_ + 20 * US;
}

static std::string hex32(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "%08" PRIx64, value);
    return text;
}

void Bench::step_commands() {
    if (wake_at_ != NEVER && now_ >= wake_at_)
        wake_at_ = NEVER;

    while (!finished_) {
        if (blocked_) {
            const Command &command = commands_[pc_];
            // drain and end wait on the PHY models, everything else on a callback
            if (command.op == DRAIN || (command.op == END && ending_)) {
                if (!quiet() && now_ < deadline_)
                    return;
                std::string where = "line " + std::to_string(command.line) + ", ";
                if (quiet()) {
                    if (command.op == DRAIN)
                        tally_.pass(where + "drain");
                } else {
                    tally_.fail(where + "drain not reached in time");
                    for (int port = 0; port < 8; port++)
                        tx_[port].flush_missing();
                }
                if (command.op == END) {
                    // a short quiet time catches frames nobody expected
                    ending_ = false;
                    wake_at_ = now_ + 5 * US;
                    return;
                }
                blocked_ = false;
                pc_++;
                continue;
            }
            if (command.op == END && !ending_) {
                if (wake_at_ != NEVER)
                    return;
                finished_ = true;
                return;
            }
            if (command.op == RELEASE || command.op == BOARD_RESET) {
                if (!step_blocked_reset(command))
                    return;
                blocked_ = false;
                pc_++;
                continue;
            }
            if (command.op == (Op)PIN_POLL) {
                bool match = pin_value(command.port) == command.b;
                if (!match && now_ < deadline_)
                    return;
                std::string text = "line " + std::to_string(command.line) + ", pin " + PIN_NAMES[command.port];
                if (match)
                    tally_.pass(text + " = " + std::to_string(command.b));
                else
                    tally_.fail(text + " not " + std::to_string(command.b) + " in time");
                blocked_ = false;
                pc_++;
                continue;
            }
            if (command.op == WAIT_US && wake_at_ != NEVER)
                return;
            if (command.op == WAIT_US) {
                blocked_ = false;
                pc_++;
                continue;
            }
            return;
        }

        if (pc_ >= commands_.size()) {
            tally_.fail("file ends without an end command");
            finished_ = true;
            return;
        }

        const Command &command = commands_[pc_];
        std::string where = "line " + std::to_string(command.line) + ", ";
        if (command.op != COUNTER && command.op != COUNTER_RANGE && command.op != IDENTITY && command.op != LOST &&
            command.op != LOSSY && command.op != SPI_READ)
            counter_cache_.clear();
        if ((command.op >= LOSSY && (int)command.op < FLASH_FILL) || command.op == RESET || command.op == COUNTER) {
            if (start_reset_command(command, where))
                return;
            continue;
        }
        switch (command.op) {
        case RX:
        case RX_BAD_FCS:
            rx_[command.port].queue_frame(command.frame, command.op == RX_BAD_FCS, ++rx_sequence_);
            last_rx_port_ = command.port;
            pc_++;
            break;
        case RX_GAP:
            rx_[command.port].queue_gap(command.a);
            pc_++;
            break;
        case EXPECT:
            // An expected frame answers the frame received just before it
            tx_[command.port].expect(command.frame, command.mask, command.line, rx_sequence_, lossy_group_,
                                     last_rx_port_, false, latency_class_);
            pc_++;
            break;
        case LATENCY_LIMIT:
            latency_.limit = command.a * 1000;
            latency_.exempt = (uint8_t)command.b;
            pc_++;
            break;
        case LATENCY_CLASS:
            latency_class_ = command.group == "-" ? "" : command.group;
            pc_++;
            break;
        case WAIT_US:
            wake_at_ = now_ + command.a * US;
            blocked_ = true;
            return;
        case DRAIN:
            deadline_ = now_ + command.a * US;
            blocked_ = true;
            return;
        case END:
            deadline_ = now_ + options_.end_drain_us * US;
            ending_ = true;
            blocked_ = true;
            return;
        case SPI_WRITE: {
            uint32_t addr = (uint32_t)command.a;
            uint32_t data = (uint32_t)command.b;
            blocked_ = true;
            auto done = [this](uint32_t) {
                blocked_ = false;
                pc_++;
            };
            if (command.burst.empty())
                spi_.write(now_, addr, data, done);
            else
                spi_.write_burst(now_, addr, command.burst, [done](const std::vector<uint32_t> &) { done(0); });
            return;
        }
        case SPI_READ:
            blocked_ = true;
            spi_.read(now_, (uint32_t)command.a, [this, where, &command](uint32_t got) {
                if ((got & command.c) == (command.b & command.c))
                    tally_.pass(where + "read " + hex32(command.a) + " = " + hex32(got));
                else
                    tally_.fail(where + "read " + hex32(command.a) + " gave " + hex32(got) + ", expected " +
                                hex32(command.b) + " under " + hex32(command.c));
                blocked_ = false;
                pc_++;
            });
            return;
        case SPI_POLL: {
            blocked_ = true;
            deadline_ = now_ + command.d * US;
            std::shared_ptr<SpiMaster::Done> again = std::make_shared<SpiMaster::Done>();
            *again = [this, where, &command, again](uint32_t got) {
                if ((got & command.c) == (command.b & command.c)) {
                    tally_.pass(where + "poll " + hex32(command.a));
                } else if (now_ < deadline_) {
                    spi_.read(now_, (uint32_t)command.a, *again);
                    return;
                } else {
                    tally_.fail(where + "poll " + hex32(command.a) + " timed out, last " + hex32(got));
                }
                *again = nullptr;
                blocked_ = false;
                pc_++;
            };
            spi_.read(now_, (uint32_t)command.a, *again);
            return;
        }
        default:
            if (step_flash(command))
                return;
            pc_++;
            break;
        }
    }
}

// -----------------------------------------------------------------------------
// Flash model and pins
// -----------------------------------------------------------------------------
// The flash clock leaves through USRMCLK, which has no port on relay_top, so
// the testbench reads the public signal flash_mclk instead. A design without
// it gives the flash model no clock, and every flash check then fails.
template <int N> struct Rank : Rank<N - 1> {};
template <> struct Rank<0> {};

template <typename T>
static auto flash_clock(const T *top, Rank<2>) -> decltype(top->rootp->relay_top->flash_mclk, int()) {
    return top->rootp->relay_top->flash_mclk;
}
template <typename T>
static auto flash_clock(const T *top, Rank<1>) -> decltype(top->rootp->relay_top__DOT__flash_mclk, int()) {
    return top->rootp->relay_top__DOT__flash_mclk;
}
template <typename T> static int flash_clock(const T *, Rank<0>) { return -1; }

FlashPins Bench::flash_pins() const {
    int sck = flash_clock(top_.get(), Rank<2>());
    return {(uint8_t)(sck < 0 ? 0 : sck), top_->flash_cs_n, top_->flash_mosi, top_->flash_wp_n, top_->flash_hold_n};
}

uint8_t Bench::pin_value(int index) const {
    switch (index) {
    case 0:
        return top_->irq_n;
    case 1:
        return top_->reconfig_n;
    case 2:
        return top_->flash_cs_n;
    case 3:
        return top_->flash_wp_n;
    default:
        return top_->flash_hold_n;
    }
}

void Bench::observe_flash() {
    // The flash sees the pins from the first time they are deselected after
    // the board reset, as it would from the configuration engine
    FlashPins now_pins = flash_pins();
    if (!flash_live_ && now_ >= reset_release_ && now_pins.cs_n)
        flash_live_ = true;
    if (flash_live_ && std::memcmp(&now_pins, &last_flash_, sizeof now_pins))
        flash_.edge(now_, last_flash_, now_pins);
    last_flash_ = now_pins;

    for (int i = 0; i < PIN_COUNT; i++) {
        uint8_t value = pin_value(i);
        if (last_pins_[i] && !value && now_ >= reset_release_)
            pin_falls_[i]++;
        last_pins_[i] = value;
    }
}

// Returns true when the command waits for the SPI master or a pin
bool Bench::step_flash(const Command &command) {
    std::string where = "line " + std::to_string(command.line) + ", ";
    bool flash_check = command.op == (Op)FLASH_COMPARE || command.op == (Op)FLASH_DATA ||
                       command.op == (Op)FLASH_STATUS_CHECK || command.op == (Op)FLASH_COUNT;
    if (flash_check && flash_clock(top_.get(), Rank<2>()) < 0) {
        tally_.fail(where + "relay_top has no public flash_mclk, so the flash model sees no clock");
        return false;
    }

    switch ((int)command.op) {
    case FLASH_FILL:
        for (uint64_t i = 0; i < command.b; i++)
            flash_.poke((uint32_t)(command.a + i), flash_pattern((uint32_t)(command.a + i), (uint32_t)command.c));
        return false;
    case FLASH_WRITE:
        for (size_t i = 0; i < command.frame.size(); i++)
            flash_.poke((uint32_t)(command.a + i), command.frame[i]);
        return false;
    case FLASH_COMPARE:
    case FLASH_DATA: {
        bool literal = command.op == (Op)FLASH_DATA;
        uint64_t length = literal ? command.frame.size() : command.b;
        uint64_t wrong = 0, first = 0;
        uint8_t got = 0, want = 0;
        for (uint64_t i = 0; i < length; i++) {
            uint32_t addr = (uint32_t)(command.a + i);
            uint8_t expected = literal ? command.frame[i] : command.d ? 0xFF : flash_pattern(addr, (uint32_t)command.c);
            uint8_t value = flash_.peek(addr);
            if (value != expected && !wrong++) {
                first = addr;
                got = value;
                want = expected;
            }
        }
        char text[160];
        std::snprintf(text, sizeof text, "flash %06" PRIx64 " to %06" PRIx64, command.a, command.a + length - 1);
        if (!wrong) {
            tally_.pass(where + text + " as expected");
        } else {
            char detail[120];
            std::snprintf(detail, sizeof detail, ": %" PRIu64 " bytes differ, first at %06" PRIx64
                          " (%02x, expected %02x)", wrong, first, got, want);
            tally_.fail(where + text + detail);
        }
        return false;
    }
    case FLASH_STATUS:
        flash_.set_status((uint8_t)command.a);
        return false;
    case FLASH_STATUS_CHECK: {
        uint8_t value = flash_.status(now_);
        char text[80];
        std::snprintf(text, sizeof text, "flash status %02x, expected %02" PRIx64 " under %02" PRIx64, value,
                      command.a, command.b);
        if ((value & command.b) == (command.a & command.b))
            tally_.pass(where + text);
        else
            tally_.fail(where + text);
        return false;
    }
    case FLASH_BUSY:
        flash_.set_busy_times(command.a * US, command.b * US, command.c * US, command.d * US);
        return false;
    case FLASH_COUNT: {
        uint64_t value = flash_.count((int)command.a);
        std::string text = std::string("flash count ") + SpiFlash::count_names[command.a] + " = " +
                           std::to_string(value) + ", expected " + std::to_string(command.b);
        if (value == command.b)
            tally_.pass(where + text);
        else
            tally_.fail(where + text);
        return false;
    }
    case PIN:
    case PIN_FALLS: {
        bool falls = command.op == (Op)PIN_FALLS;
        uint64_t value = falls ? pin_falls_[command.port] : pin_value(command.port);
        std::string text = std::string(falls ? "falling edges of " : "pin ") + PIN_NAMES[command.port] + " = " +
                           std::to_string(value) + ", expected " + std::to_string(command.b);
        if (value == command.b)
            tally_.pass(where + text);
        else
            tally_.fail(where + text);
        return false;
    }
    case PIN_POLL:
        deadline_ = now_ + command.d * US;
        blocked_ = true;
        return true;
    case EXPECT_ANY:
        tx_[command.port].expect(command.frame, command.mask, command.line, rx_sequence_, -1, -1, true,
                                 latency_class_);
        return false;
    case EXPECT_ANYWHERE:
        tx_[command.port].expect_anywhere(command.frame, command.mask, command.line);
        return false;
    case SPI_BURST:
    case SPI_READ_BURST: {
        std::vector<uint32_t> words;
        for (size_t i = 0; i < command.frame.size(); i += 4)
            words.push_back(((uint32_t)command.frame[i] << 24) | ((uint32_t)command.frame[i + 1] << 16) |
                            ((uint32_t)command.frame[i + 2] << 8) | command.frame[i + 3]);
        blocked_ = true;
        if (command.op == (Op)SPI_BURST) {
            spi_.write_burst(now_, (uint32_t)command.a, words, [this](const std::vector<uint32_t> &) {
                blocked_ = false;
                pc_++;
            });
            return true;
        }
        spi_.read_burst(now_, (uint32_t)command.a, words.size(), [this, where, &command, words](
                                                                   const std::vector<uint32_t> &got) {
            int wrong = 0;
            for (size_t i = 0; i < words.size(); i++)
                if (got[i] != words[i] && wrong++ < 4)
                    tally_.fail(where + "burst read " + hex32(command.a + i) + " gave " + hex32(got[i]) +
                                ", expected " + hex32(words[i]));
            if (!wrong)
                tally_.pass(where + "burst read of " + std::to_string(words.size()) + " words from " +
                            hex32(command.a));
            blocked_ = false;
            pc_++;
        });
        return true;
    }
    }
    tally_.fail(where + "command not handled");
    return false;
}

// =============================================================================

// =============================================================================
// Domain resets, lossy frames and counter checks
// =============================================================================

void Bench::watch_resets() {
    for (int domain = 0; domain < DOMAINS; domain++) {
        if (!armed_[domain])
            continue;
        if (domain_in_reset(top_.get(), domain)) {
            seen_high_[domain] = true;
        } else if (seen_high_[domain]) {
            armed_[domain] = false;
            released_[domain] = true;
            released_at_[domain] = now_;
            if (domain < 8)
                rx_[domain].reset_released();
        }
    }
    if (domain_in_reset(top_.get(), 8))
        for (int port = 0; port < 8; port++)
            tx_[port].tx_reset_seen();

    for (int port = 0; port < 8; port++) {
        if (rx_[port].busy())
            activity_at_ = now_;
        activity_at_ = std::max(activity_at_, tx_[port].last_active);
    }
}

void Bench::read_counters(std::shared_ptr<CounterReads> reads) {
    size_t next = reads->values.size();
    // at a quiet point the counters read by identity stand for later checks
    while (next < reads->indices.size() && counter_cache_.count(reads->indices[next])) {
        reads->values.push_back(counter_cache_[reads->indices[next]]);
        next++;
    }
    if (next == reads->indices.size()) {
        reads->done(reads->values, reads->wide);
        return;
    }
    spi_.write(now_, REG_COUNTER_SELECT, reads->indices[next], [this, reads](uint32_t) {
        spi_.read(now_, REG_COUNTER_LO, [this, reads](uint32_t low) {
            spi_.read(now_, REG_COUNTER_HI, [this, reads, low](uint32_t high) {
                reads->wide |= (high >> 16) != 0;
                reads->values.push_back(((uint64_t)(high & 0xFFFF) << 32) | low);
                read_counters(reads);
            });
        });
    });
}

// Indices read by identity, in this order
static std::vector<uint32_t> identity_indices() {
    std::vector<uint32_t> indices;
    for (int port = 0; port < 8; port++)
        for (int counter = 0; counter < 8; counter++)
            indices.push_back(16 * port + counter);
    for (int direction = 0; direction < 2; direction++)
        for (int reason = 0; reason < 32; reason++)
            indices.push_back(0x100 + 32 * direction + reason);
    indices.push_back(0x400);
    indices.push_back(0x401);
    indices.push_back(0x403);
    return indices;
}

void Bench::check_identity(const std::string &where, const std::vector<uint64_t> &values) {
    int64_t frames_in = 0, frames_out = 0, underruns = 0, translated = 0, punted = 0, dropped = 0, tx_reset = 0;
    for (int port = 0; port < 8; port++) {
        frames_in += values[8 * port + 0];
        frames_out += values[8 * port + 4];
        underruns += values[8 * port + 6];
    }
    for (int direction = 0; direction < 2; direction++) {
        const uint64_t *reasons = &values[64 + 32 * direction];
        translated += reasons[0];
        punted += reasons[31];
        for (int reason = 1; reason < 31; reason++)
            if (reason == 18)
                tx_reset += reasons[reason];
            else
                dropped += reasons[reason];
    }
    int64_t added = values[128] + values[129] + values[130];
    char text[256];
    std::snprintf(text, sizeof text,
                  "identity, frames in %" PRId64 " = translated %" PRId64 " + punted %" PRId64
                  " + dropped before egress %" PRId64,
                  frames_in, translated, punted, dropped);
    if (frames_in == translated + punted + dropped)
        tally_.summary(where + text);
    else
        tally_.fail(where + text);
    std::snprintf(text, sizeof text,
                  "identity, frames out %" PRId64 " = translated %" PRId64 " - tx_reset %" PRId64
                  " - underruns %" PRId64 " + fragments, errors and injections %" PRId64,
                  frames_out, translated, tx_reset, underruns, added);
    if (frames_out == translated - tx_reset - underruns + added)
        tally_.summary(where + text);
    else
        tally_.fail(where + text);
}

// Frame rates per port and side, from first to last frame
void Bench::report_rates() {
    const char *sides[2] = {"access (IPv6)", "core (IPv4)"};
    for (int side = 0; side < 2; side++) {
        uint64_t in = 0, out = 0;
        double in_rate = 0, out_rate = 0;
        for (int port = 4 * side; port < 4 * side + 4; port++) {
            const PhyRx &rx = rx_[port];
            const PhyTx &tx = tx_[port];
            double rx_rate = rx.frames_sent > 1 ? (rx.frames_sent - 1) * 1e6 / (rx.last_end - rx.first_start) : 0;
            double tx_rate = tx.frames_seen > 1 ? (tx.frames_seen - 1) * 1e6 / (tx.last_start - tx.first_start) : 0;
            std::printf("  rates, port %d: %" PRIu64 " frames in at %.4f M/s, %d frames out at %.4f M/s", port,
                        rx.frames_sent, rx_rate, tx.frames_seen, tx_rate);
            if (tx.frames_seen > 1)
                std::printf(", shortest gap %" PRIu64 " bytes", tx.shortest_gap);
            std::printf("\n");
            in += rx.frames_sent;
            out += tx.frames_seen;
            in_rate += rx_rate;
            out_rate += tx_rate;
        }
        std::printf("  rates, %s ports: %" PRIu64 " frames in at %.3f M/s, %" PRIu64 " frames out at %.3f M/s\n",
                    sides[side], in, in_rate, out, out_rate);
    }
}

// Returns true while the command blocks
bool Bench::start_reset_command(const Command &command, const std::string &where) {
    switch (command.op) {
    case LOSSY:
        lossy_group_ = command.group == "-" ? -1 : losses_.add(command.group);
        pc_++;
        return false;

    case RX_AFTER_RESET:
        rx_[command.port].hold_for_reset();
        pc_++;
        return false;

    case LOST: {
        // a comma-separated list of groups is settled and counted together
        std::istringstream list(command.group);
        std::string name;
        uint64_t lost = 0;
        bool known = true;
        while (std::getline(list, name, ',')) {
            int group = losses_.find(name);
            if (group < 0) {
                tally_.fail(where + "no lossy frames in group " + name);
                known = false;
                continue;
            }
            for (int port = 0; port < 8; port++)
                losses_.lost[group] += tx_[port].settle_group(group);
            lost += losses_.lost[group];
        }
        if (known) {
            std::string text = "group " + command.group + ": " + std::to_string(lost) + " frames lost, allowed " +
                               std::to_string(command.b) + " to " + std::to_string(command.c);
            if (lost >= command.b && lost <= command.c)
                tally_.summary(where + text);
            else
                tally_.fail(where + text);
        }
        pc_++;
        return false;
    }

    case RESET:
    case BOARD_RESET: {
        int first = command.op == RESET ? (int)command.a : 0;
        int last = command.op == RESET ? (int)command.a : DOMAINS - 1;
        for (int domain = first; domain <= last; domain++) {
            armed_[domain] = true;
            seen_high_[domain] = false;
            released_[domain] = false;
        }
        blocked_ = true;
        if (command.op == BOARD_RESET) {
            top_->board_reset_n = 0;
            reset_release_ = now_ + command.a * 1000;
            wake_at_ = reset_release_;
            return true;
        }
        spi_.write(now_, REG_SOFT_RESET, 1u << command.a, [this](uint32_t) {
            blocked_ = false;
            pc_++;
        });
        return true;
    }

    case RELEASE:
        deadline_ = now_ + command.b * US;
        blocked_ = true;
        return true;

    case COUNTER:
    case COUNTER_RANGE:
    case IDENTITY: {
        std::shared_ptr<CounterReads> reads = std::make_shared<CounterReads>();
        if (command.op == IDENTITY)
            reads->indices = identity_indices();
        else
            reads->indices.push_back((uint32_t)command.a);
        reads->done = [this, where, &command](const std::vector<uint64_t> &values, bool wide) {
            if (wide)
                tally_.fail(where + "counter read with bits set above bit 47");
            if (command.op == IDENTITY) {
                std::vector<uint32_t> indices = identity_indices();
                for (size_t i = 0; i < values.size(); i++)
                    counter_cache_[indices[i]] = values[i];
                check_identity(where, values);
            } else {
                int64_t low = (int64_t)command.b, high = (int64_t)command.c;
                bool known = true;
                for (const auto &term : command.terms) {
                    int group = losses_.find(term.second);
                    known &= group >= 0;
                    if (group >= 0)
                        low += term.first * (int64_t)losses_.lost[group];
                }
                if (command.op == COUNTER)
                    high = low;
                char text[160];
                std::snprintf(text, sizeof text, "counter %03" PRIx64 " = %" PRIu64 ", expected %" PRId64,
                              command.a, values[0], low);
                std::string message = text;
                if (high != low)
                    message += " to " + std::to_string(high);
                if (!known)
                    message += ", unknown lossy group";
                if (known && (int64_t)values[0] >= low && (int64_t)values[0] <= high)
                    tally_.pass(where + message);
                else
                    tally_.fail(where + message);
            }
            blocked_ = false;
            pc_++;
        };
        blocked_ = true;
        read_counters(reads);
        return true;
    }

    default:
        pc_++;
        return false;
    }
}

// Returns true when the blocking command is finished
bool Bench::step_blocked_reset(const Command &command) {
    std::string where = "line " + std::to_string(command.line) + ", ";
    if (command.op == BOARD_RESET)
        return wake_at_ == NEVER;

    int domain = (int)command.a;
    if (!released_[domain] && now_ < deadline_) {
        if (!armed_[domain]) {
            tally_.fail(where + "release of a domain that was not reset");
            return true;
        }
        return false;
    }
    if (released_[domain]) {
        char text[96];
        std::snprintf(text, sizeof text, "domain reset released at %.3f us", released_at_[domain] / 1e6);
        tally_.pass(where + text);
        // the next register access starts at once
        spi_.start_exact();
    } else {
        tally_.fail(where + "domain reset not released in time");
    }
    released_[domain] = false;
    return true;
}

// =============================================================================
// Main
// =============================================================================

static bool load_case(const std::string &path, std::vector<Command> &commands, Tally &tally) {
    std::ifstream file(path);
    if (!file) {
        tally.fail("cannot open " + path);
        return false;
    }
    std::string line;
    int number = 0;
    bool ok = true;
    while (std::getline(file, line)) {
        number++;
        std::string error = parse_line(line, number, commands);
        if (!error.empty()) {
            tally.fail(path + ":" + std::to_string(number) + ": " + error);
            ok = false;
        }
    }
    if (commands.empty() || commands.back().op != END) {
        tally.fail(path + ": no end command at the end");
        ok = false;
    }
    return ok;
}

static void usage() {
    std::fprintf(stderr,
                 "usage: Vrelay_top [--verbose] [--seed N] [--max-us N] [--sram-window-ps START,END]\n"
                 "                  [--ppm P0,P1,...,P7] [--progress] [--rates]\n"
                 "                  [--stages FILE] CASE.vec...\n");
    std::exit(2);
}

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (arg == "--verbose") {
            options.verbose = true;
        } else if (arg == "--progress") {
            options.progress = true;
        } else if (arg == "--rates") {
            options.rates = true;
        } else if (arg == "--stages") {
            std::string path = value();
            options.stages = std::fopen(path.c_str(), "w");
            if (!options.stages) {
                std::fprintf(stderr, "tb_top: cannot write %s\n", path.c_str());
                return 2;
            }
        } else if (arg == "--seed") {
            options.seed = std::strtoull(value().c_str(), nullptr, 0);
        } else if (arg == "--max-us") {
            options.max_us = std::strtoull(value().c_str(), nullptr, 0);
        } else if (arg == "--sram-window-ps") {
            std::string window = value();
            size_t comma = window.find(',');
            if (comma == std::string::npos)
                usage();
            options.sram_window_start = std::strtoull(window.substr(0, comma).c_str(), nullptr, 0);
            options.sram_window_end = std::strtoull(window.substr(comma + 1).c_str(), nullptr, 0);
            if (options.sram_window_start < 8000 || options.sram_window_end <= options.sram_window_start
                || options.sram_window_end > options.sram_window_start + 8000)
                usage();
        } else if (arg == "--ppm") {
            std::istringstream list(value());
            std::string item;
            for (int port = 0; port < 8; port++) {
                if (!std::getline(list, item, ','))
                    usage();
                options.ppm[port] = std::atoi(item.c_str());
                if (options.ppm[port] < -100 || options.ppm[port] > 100)
                    usage();
            }
        } else if (arg.size() > 1 && arg[0] == '-' && arg[1] == '-') {
            usage();
        } else {
            options.cases.push_back(arg);
        }
    }
    if (options.cases.empty())
        usage();

    int failed_cases = 0;
    for (const std::string &path : options.cases) {
        std::string name = path.substr(path.find_last_of('/') + 1);
        std::printf("case %s\n", name.c_str());
        std::fflush(stdout);
        Tally tally;
        tally.verbose = options.verbose;
        std::vector<Command> commands;
        if (load_case(path, commands, tally)) {
            Bench bench(options, commands, tally);
            bench.run();
        }
        std::printf("case %s: %d passed, %d failed\n", name.c_str(), tally.passed, tally.failed);
        std::fflush(stdout);
        if (tally.failed || !tally.passed)
            failed_cases++;
    }
    std::printf("%zu cases, %d failed\n", options.cases.size(), failed_cases);
    if (options.stages && std::fclose(options.stages) != 0) {
        std::fprintf(stderr, "tb_top: stage trace not written\n");
        return 2;
    }
    return failed_cases ? 1 : 0;
}
