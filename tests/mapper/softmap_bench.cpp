// Soft mapper testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vteq_softmap.h"
#include "verilated.h"

namespace {

struct Beat {
  std::string data;
  bool last;
};

struct Word {
  unsigned address;
  std::string data;
};

struct Job {
  unsigned size;
  unsigned mods;
  unsigned base;
  bool expect_error;
  std::vector<Beat> beats;
  std::vector<Word> words;
  std::string v;
  std::string w;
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
  if (argc < 3) {
    std::fprintf(stderr, "usage: softmap_bench CASES SEED [GAP_PERCENT [MAX_SYMBOL_CYCLES]]\n");
    return 2;
  }
  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "softmap_bench: cannot read %s\n", argv[1]);
    return 2;
  }
  std::mt19937 random_source(static_cast<unsigned>(std::atoi(argv[2])));
  int gap_percent = argc > 3 ? std::atoi(argv[3]) : 30;
  int max_symbol_cycles = argc > 4 ? std::atoi(argv[4]) : 0;

  // Read the jobs
  unsigned drop_beats = 0;
  std::vector<Job> jobs;
  std::string line;
  while (std::getline(input, line)) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "drop") {
      fields >> drop_beats;
    } else if (kind == "job") {
      Job job;
      int error;
      fields >> std::dec >> job.size >> std::hex >> job.mods >> job.base >> std::dec >> error;
      job.expect_error = error != 0;
      jobs.push_back(job);
    } else if (kind == "beat") {
      Beat beat;
      int last;
      fields >> beat.data >> last;
      beat.last = last != 0;
      jobs.back().beats.push_back(beat);
    } else if (kind == "word") {
      Word word;
      fields >> std::hex >> word.address >> word.data;
      jobs.back().words.push_back(word);
    } else if (kind == "result") {
      fields >> jobs.back().v >> jobs.back().w;
    } else if (!kind.empty()) {
      std::fprintf(stderr, "softmap_bench: unknown line '%s'\n", line.c_str());
      return 2;
    }
  }

  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vteq_softmap top(&context);

  long cycle = 0;
  int failures = 0;
  std::vector<Word> writes;
  std::vector<long> write_cycles;
  long done_cycle = 0;
  bool done_seen = false;
  std::string done_v;
  std::string done_w;

  // Advance one clock, recording what the mapper hands over in this cycle
  auto tick = [&]() {
    top.bank_gnt = top.bank_ce;
    if (top.bank_ce && top.bank_we) {
      writes.push_back({top.bank_addr, get_wide(top.bank_wdata, 8)});
      write_cycles.push_back(cycle);
    }
    if (top.done) {
      done_seen = true;
      done_cycle = cycle;
      done_v = get_wide(top.v, 3);
      done_w = get_wide(top.w, 3);
    }
    if (!top.busy && top.s_llr_tready) {
      std::printf("FAIL cycle %ld: s_llr_tready high with no job\n", cycle);
      failures++;
    }
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    cycle++;
  };

  auto fail = [&](const char* what) {
    std::printf("FAIL cycle %ld: %s\n", cycle, what);
    failures++;
  };

  // Reset
  top.rst_n = 0;
  top.start = 0;
  top.s_llr_tvalid = 0;
  top.s_llr_tlast = 0;
  for (int i = 0; i < 5; i++) {
    tick();
  }
  top.rst_n = 1;

  for (int i = 0; i < 3; i++) {
    tick();
  }
  if (top.busy || top.s_llr_tready || top.llr_tag_drop) {
    fail("busy, ready or tag drop after reset");
  }

  for (size_t j = 0; j < jobs.size(); j++) {
    const Job& job = jobs[j];
    unsigned tag = static_cast<unsigned>(j + 1) & 0xff;
    std::printf("softmap_bench: job %zu, M = %u, mods %04x, base %u, tag %u\n", j, job.size, job.mods, job.base,
                tag);
    writes.clear();
    write_cycles.clear();
    done_seen = false;

    // Start
    while (top.busy) {
      tick();
    }
    top.start = 1;
    top.size = job.size;
    top.mods = job.mods;
    top.base = job.base;
    top.tag = tag;
    long started = cycle;
    tick();
    top.start = 0;

    // Lead the first job with beats of an interrupted allocation under another tag, which must be dropped
    top.s_llr_tuser = tag ^ 0x80;
    for (unsigned i = 0; j == 0 && i < drop_beats; i++) {
      set_wide(top.s_llr_tdata, "5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a", 4);
      top.s_llr_tvalid = 1;
      top.s_llr_tlast = i + 1 == drop_beats;
      bool taken = false;
      while (!taken && cycle < started + 1000) {
        taken = top.s_llr_tready;
        tick();
      }
    }
    if (j == 0 && drop_beats > 0 && !top.llr_tag_drop) {
      fail("no tag drop flagged");
    }
    top.s_llr_tuser = tag;

    // Send the beats with random gaps
    long limit = cycle + 20000;
    for (const Beat& beat : job.beats) {
      while (random_source() % 100 < static_cast<unsigned>(gap_percent)) {
        top.s_llr_tvalid = 0;
        tick();
      }
      set_wide(top.s_llr_tdata, beat.data, 4);
      top.s_llr_tvalid = 1;
      top.s_llr_tlast = beat.last;
      bool taken = false;
      while (!taken && cycle < limit) {
        taken = top.s_llr_tready;
        tick();
      }
      if (!taken) {
        fail("beat not taken");
        break;
      }
    }
    top.s_llr_tvalid = 0;
    top.s_llr_tlast = 0;

    while (!done_seen && cycle < limit) {
      tick();
    }
    if (!done_seen) {
      fail("no done pulse");
      continue;
    }
    tick();
    if (top.done) {
      fail("done longer than one cycle");
    }

    // Compare
    if (writes.size() != job.words.size()) {
      std::printf("FAIL job %zu: %zu words written, %zu expected\n", j, writes.size(), job.words.size());
      failures++;
    }
    for (size_t n = 0; n < writes.size() && n < job.words.size(); n++) {
      if (writes[n].address != job.words[n].address || writes[n].data != pad(job.words[n].data, 64)) {
        std::printf("FAIL job %zu symbol %zu: address %02x data %s, expected %02x %s\n", j, n,
                    writes[n].address, writes[n].data.c_str(), job.words[n].address,
                    pad(job.words[n].data, 64).c_str());
        failures++;
      }
    }
    if (done_v != pad(job.v, 24) || done_w != pad(job.w, 24)) {
      std::printf("FAIL job %zu: v %s w %s, expected v %s w %s\n", j, done_v.c_str(), done_w.c_str(),
                  pad(job.v, 24).c_str(), pad(job.w, 24).c_str());
      failures++;
    }
    if (static_cast<bool>(top.llr_tlast_error) != job.expect_error) {
      std::printf("FAIL job %zu: llr_tlast_error %d, expected %d\n", j, top.llr_tlast_error, job.expect_error);
      failures++;
    }
    // Measure the write interval and the time from the last write to done
    if (write_cycles.size() == job.size && job.size > 1) {
      double symbol_cycles = static_cast<double>(write_cycles.back() - write_cycles.front()) / (job.size - 1);
      long tail = done_cycle - write_cycles.back();
      std::printf("softmap_bench: job %zu, first write %ld cycles after the start, %.2f cycles a symbol, done %ld "
                  "cycles after the last write\n", j, write_cycles.front() - started, symbol_cycles, tail);
      if (max_symbol_cycles > 0 && symbol_cycles > max_symbol_cycles) {
        std::printf("FAIL job %zu: %.2f cycles a symbol, at most %d expected\n", j, symbol_cycles,
                    max_symbol_cycles);
        failures++;
      }
    }
    std::printf("softmap_bench: job %zu done at cycle %ld, v %s\n", j, cycle, done_v.c_str());
  }

  top.final();
  if (failures != 0) {
    std::printf("softmap_bench: FAIL, %d mismatches\n", failures);
    return 1;
  }
  std::printf("softmap_bench: PASS, %zu jobs\n", jobs.size());
  return 0;
}
