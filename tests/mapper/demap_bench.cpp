// Demapper testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vteq_demap.h"
#include "verilated.h"

namespace {

struct Beat {
  std::string data;
  bool last;
};

struct Job {
  unsigned size;
  unsigned mods;
  unsigned base;
  std::string dsum;
  std::vector<std::pair<unsigned, std::string>> words;
  std::vector<Beat> beats;
};

// Load a hex string into a wide port, least significant word first
template <typename Wide>
void set_wide(Wide& port, const std::string& hex, int words) {
  for (int i = 0; i < words; i++) {
    int end = static_cast<int>(hex.size()) - 8 * i;
    int begin = end - 8 < 0 ? 0 : end - 8;
    port[i] = end > 0 ? static_cast<uint32_t>(std::stoul(hex.substr(begin, end - begin), nullptr, 16)) : 0;
  }
}

template <typename Wide>
std::string get_wide(const Wide& port, int words) {
  std::string hex;
  char text[9];
  for (int i = words - 1; i >= 0; i--) {
    std::snprintf(text, sizeof text, "%08x", port[i]);
    hex += text;
  }
  return hex;
}

std::string pad(const std::string& hex, size_t digits) {
  return std::string(digits - hex.size(), '0') + hex;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 5) {
    std::fprintf(stderr, "usage: demap_bench CASES SEED READY_PERCENT GRANT_PERCENT [MAX_SYMBOL_CYCLES]\n");
    return 2;
  }
  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "demap_bench: cannot read %s\n", argv[1]);
    return 2;
  }
  std::mt19937 random_source(static_cast<unsigned>(std::atoi(argv[2])));
  unsigned ready_percent = static_cast<unsigned>(std::atoi(argv[3]));
  unsigned grant_percent = static_cast<unsigned>(std::atoi(argv[4]));
  int max_symbol_cycles = argc > 5 ? std::atoi(argv[5]) : 0;

  // Read the jobs
  std::vector<Job> jobs;
  std::string line;
  while (std::getline(input, line)) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "job") {
      Job job;
      fields >> std::dec >> job.size >> std::hex >> job.mods >> job.base >> job.dsum;
      jobs.push_back(job);
    } else if (kind == "word") {
      unsigned address;
      std::string data;
      fields >> std::hex >> address >> data;
      jobs.back().words.push_back({address, data});
    } else if (kind == "beat") {
      Beat beat;
      int last;
      fields >> beat.data >> last;
      beat.last = last != 0;
      jobs.back().beats.push_back(beat);
    } else if (!kind.empty()) {
      std::fprintf(stderr, "demap_bench: unknown line '%s'\n", line.c_str());
      return 2;
    }
  }

  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vteq_demap top(&context);

  std::vector<std::string> bank(256, std::string(64, '0'));
  long cycle = 0;
  int failures = 0;
  std::vector<Beat> received;
  std::vector<long> beat_cycles;
  std::vector<long> read_cycles;
  long done_cycle = 0;
  bool done_seen = false;
  bool held = false;
  std::string held_data;

  auto fail = [&](const std::string& what) {
    std::printf("FAIL cycle %ld: %s\n", cycle, what.c_str());
    failures++;
  };

  // Advance one clock with a bank that may delay its grant and a sink that may stall
  auto tick = [&]() {
    top.bank_gnt = top.bank_ce && (random_source() % 100 < grant_percent);
    top.m_llr_tready = random_source() % 100 < ready_percent;
    top.eval();
    if (held && (!top.m_llr_tvalid || get_wide(top.m_llr_tdata, 4) != held_data)) {
      fail("beat changed while it waited");
    }
    bool read = top.bank_ce && top.bank_gnt && !top.bank_we;
    unsigned read_address = top.bank_addr;
    if (read) {
      read_cycles.push_back(cycle);
    }
    if (top.m_llr_tvalid && top.m_llr_tready) {
      received.push_back({get_wide(top.m_llr_tdata, 4), static_cast<bool>(top.m_llr_tlast)});
      beat_cycles.push_back(cycle);
    }
    held = top.m_llr_tvalid && !top.m_llr_tready;
    held_data = get_wide(top.m_llr_tdata, 4);
    if (top.done) {
      done_seen = true;
      done_cycle = cycle;
    }
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    if (read) {
      set_wide(top.bank_rdata, bank[read_address], 8);
    }
    cycle++;
  };

  // Reset
  top.rst_n = 0;
  top.start = 0;
  for (int i = 0; i < 5; i++) {
    tick();
  }
  top.rst_n = 1;
  tick();
  if (top.m_llr_tvalid || top.busy || top.bank_ce) {
    fail("outputs active after reset");
  }

  for (size_t j = 0; j < jobs.size(); j++) {
    const Job& job = jobs[j];
    std::printf("demap_bench: job %zu, M = %u, mods %04x, base %u\n", j, job.size, job.mods, job.base);
    for (const auto& word : job.words) {
      bank[word.first] = pad(word.second, 64);
    }
    received.clear();
    beat_cycles.clear();
    read_cycles.clear();
    done_seen = false;

    while (top.busy) {
      tick();
    }
    top.start = 1;
    top.size = job.size;
    top.mods = job.mods;
    top.base = job.base;
    set_wide(top.dsum, job.dsum, 6);
    long started = cycle;
    tick();
    top.start = 0;
    set_wide(top.dsum, std::string(48, 'f'), 6);

    long limit = cycle + 40000;
    while (!done_seen && cycle < limit) {
      tick();
    }
    if (!done_seen) {
      fail("no done pulse");
      continue;
    }
    if (received.empty() || !received.back().last) {
      fail("done before the last beat");
    }

    // Compare
    if (received.size() != job.beats.size()) {
      std::printf("FAIL job %zu: %zu beats, %zu expected\n", j, received.size(), job.beats.size());
      failures++;
    }
    for (size_t n = 0; n < received.size() && n < job.beats.size(); n++) {
      const Beat& expected = job.beats[n];
      if (received[n].data != pad(expected.data, 32) || received[n].last != expected.last) {
        std::printf("FAIL job %zu beat %zu: %s last %d, expected %s last %d\n", j, n, received[n].data.c_str(),
                    received[n].last, pad(expected.data, 32).c_str(), expected.last);
        failures++;
      }
    }
    // Measure the time to the first beat and the beat interval
    if (beat_cycles.size() == 4 * job.size && job.size > 1) {
      double symbol_cycles = 4.0 * static_cast<double>(beat_cycles.back() - beat_cycles.front()) / (4 * job.size - 1);
      std::printf("demap_bench: job %zu, first read %ld and first beat %ld cycles after the start, %.2f cycles "
                  "a symbol, done %ld cycles after the last read\n", j, read_cycles.front() - started,
                  beat_cycles.front() - started, symbol_cycles, done_cycle - read_cycles.back());
      if (max_symbol_cycles > 0 && symbol_cycles > max_symbol_cycles) {
        std::printf("FAIL job %zu: %.2f cycles a symbol, at most %d expected\n", j, symbol_cycles,
                    max_symbol_cycles);
        failures++;
      }
    }
    std::printf("demap_bench: job %zu done after %ld cycles\n", j, cycle - started);
  }

  top.final();
  if (failures != 0) {
    std::printf("demap_bench: FAIL, %d mismatches\n", failures);
    return 1;
  }
  std::printf("demap_bench: PASS, %zu jobs\n", jobs.size());
  return 0;
}
