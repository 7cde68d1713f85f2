#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Virc_node_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg_value(const char* name) {
  const std::string match = Verilated::commandArgsPlusMatch(name);
  const std::string prefix = std::string("+") + name;
  return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto bench = std::make_unique<Virc_node_tb>(context.get());

  // WINDOW
  // Without +vcd, +start_ns and +end_ns the bench runs to its own verdict
  const std::string vcd_file = plusarg_value("vcd=");
  const std::string start_text = plusarg_value("start_ns=");
  const std::string end_text = plusarg_value("end_ns=");
  const bool windowed = !vcd_file.empty() && !start_text.empty() && !end_text.empty();
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t start = windowed ? std::llround(std::atof(start_text.c_str()) * ticks_per_ns) : 0;
  const uint64_t end = windowed ? std::llround(std::atof(end_text.c_str()) * ticks_per_ns) : 0;

  // SIMULATION
  // The dump holds the node's ports and nets and the pins of its cells, which is what the power
  // analysis matches. It starts with the first time step at or after the window start, and the run
  // stops at its end.
  VerilatedVcdC trace;
  bool tracing = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (windowed && !tracing && now >= start) {
      bench->trace(&trace, 99);
      trace.dumpvars(2, std::string(bench->name()) + ".irc_node_tb.dut");
      trace.open(vcd_file.c_str());
      tracing = true;
    }
    if (tracing)
      trace.dump(now);
    if (windowed && now >= end)
      break;
    if (!bench->eventsPending())
      break;
    context->time(bench->nextTimeSlot());
  }

  if (tracing) {
    trace.close();
    std::printf("POWER_DUMP %s from %.3f to %.3f ns\n", vcd_file.c_str(), start / ticks_per_ns,
                context->time() / ticks_per_ns);
  }
  bench->final();
  return 0;
}
