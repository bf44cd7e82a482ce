#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtaberg_ce_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg_real(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch(name.c_str());
  const std::string prefix = "+" + name + "=";
  if (match.rfind(prefix, 0) != 0) {
    std::fprintf(stderr, "saif window: missing +%s=\n", name.c_str());
    std::exit(2);
  }
  return std::strtod(match.c_str() + prefix.size(), nullptr);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vtaberg_ce_tb>(context.get(), "");

  const std::string saif_match = context->commandArgsPlusMatch("saif");
  if (saif_match.rfind("+saif=", 0) != 0) {
    std::fprintf(stderr, "saif window: missing +saif=\n");
    return 2;
  }
  const std::string saif_file = saif_match.substr(6);

  // window edges in simulation time units
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t start = std::llround(plusarg_real(context.get(), "window_start_ns") * units_per_ns);
  const uint64_t end = std::llround(plusarg_real(context.get(), "window_end_ns") * units_per_ns);
  if (end <= start) {
    std::fprintf(stderr, "saif window: end %llu is not after start %llu\n", (unsigned long long)end,
                 (unsigned long long)start);
    return 2;
  }

  // The trace is opened once the start edge has been evaluated and is dumped
  // with times relative to it, so the file's duration is the window itself
  // and the start edge's own changes fall outside it. The writer counts a
  // bit that is high at the first dump as one toggle, so a second file
  // closed straight after its first dump records those bits for removal.
  VerilatedSaifC saif;
  bool open = false;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (!open && !closed && now >= start) {
      if (now != start) {
        std::fprintf(stderr, "saif window: no event at the start time %llu, first at %llu\n",
                     (unsigned long long)start, (unsigned long long)now);
        return 2;
      }
      {
        VerilatedSaifC first;
        bench->trace(&first, 99);
        first.open((saif_file + ".start").c_str());
        first.dump(0);
        first.close();
      }
      bench->trace(&saif, 99);
      saif.open(saif_file.c_str());
      open = true;
    }
    if (open) {
      saif.dump(now - start);
    }
    if (open && now >= end) {
      if (now != end) {
        std::fprintf(stderr, "saif window: no event at the end time %llu\n", (unsigned long long)end);
        return 2;
      }
      saif.close();
      open = false;
      closed = true;
      std::printf("saif window: %llu to %llu, written to %s\n", (unsigned long long)start,
                  (unsigned long long)end, saif_file.c_str());
    }
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  if (!closed) {
    std::fprintf(stderr, "saif window: the run ended before the window closed\n");
    return 1;
  }
  return 0;
}
