#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vbench.h"

static uint64_t plusarg_ns(VerilatedContext* context, const char* name) {
  const std::string prefix = std::string("+") + name + "=";
  const char* match = context->commandArgsPlusMatch(prefix.c_str() + 1);
  if (match == nullptr || *match == '\0') return 0;
  return std::strtoull(match + prefix.size(), nullptr, 10);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto bench = std::make_unique<Vbench>(context.get(), "TOP");

  // counts of one module's instances are kept apart, because instances
  // belong to different units
  context->coveragep()->forcePerInstance(true);

  // window in simulator time steps of 1 ps
  const uint64_t from = plusarg_ns(context.get(), "window_from_ns") * 1000;
  const uint64_t to = plusarg_ns(context.get(), "window_to_ns") * 1000;
  const char* output = context->commandArgsPlusMatch("coverage_output=");
  const bool windowed = to > from && output != nullptr && *output != '\0';
  const std::string output_path = windowed ? std::string(output).substr(17) : "";
  bool started = false;
  bool written = false;

  while (!context->gotFinish()) {
    bench->eval();
    if (!bench->eventsPending()) break;
    const uint64_t next = bench->nextTimeSlot();
    if (windowed && !started && next >= from) {
      context->coveragep()->zero();
      started = true;
    }
    if (windowed && started && !written && next >= to) {
      context->coveragep()->write(output_path.c_str());
      written = true;
    }
    context->time(next);
  }
  bench->final();

  // a run that ends inside the window has no figures to give
  if (windowed && !written) {
    std::fprintf(stderr, "coverage window %llu..%llu ps not reached, run ended at %llu ps\n",
                 (unsigned long long)from, (unsigned long long)to,
                 (unsigned long long)context->time());
    return 1;
  }
  return context->gotFinish() ? 0 : 1;
}
