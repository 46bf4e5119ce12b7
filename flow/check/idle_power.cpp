#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vmassicot_rrs_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch(name.c_str());
  if (match.empty()) {
    std::fprintf(stderr, "idle_power: +%s is missing\n", name.c_str());
    std::exit(2);
  }
  return match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vmassicot_rrs_tb>(context.get());

  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from = std::llround(std::stod(plusarg(context.get(), "saif_from_ns=")) * units_per_ns);
  const uint64_t to = std::llround(std::stod(plusarg(context.get(), "saif_to_ns=")) * units_per_ns);
  const std::string file = plusarg(context.get(), "saif_file=");

  // The SAIF writer counts toggles and high time from its opening, but it
  // reports the absolute end time as DURATION, so readers take the window
  // length from the line printed here.
  std::unique_ptr<VerilatedSaifC> saif;
  bool closed = false;
  while (!context->gotFinish() && !closed) {
    top->eval();
    if (!saif && context->time() >= from) {
      saif = std::make_unique<VerilatedSaifC>();
      top->trace(saif.get(), 99);
      saif->open(file.c_str());
      std::printf("SAIF window opened at %.3f ns\n", context->time() / units_per_ns);
    }
    if (saif) {
      saif->dump(context->time());
      if (context->time() >= to) {
        saif->close();
        closed = true;
        std::printf("SAIF window closed at %.3f ns\n", context->time() / units_per_ns);
      }
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }
  top->final();
  if (!closed) {
    std::fprintf(stderr, "idle_power: the run ended at %.3f ns, before the window closed\n",
                 context->time() / units_per_ns);
    return 1;
  }
  return 0;
}
