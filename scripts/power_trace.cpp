#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vclu_tb.h"

// PLUSARGS
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv, char**) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vclu_tb> top{new Vclu_tb{context.get(), ""}};

    // TRACE WINDOW
    // The dump covers only the window, so that the file stays small and its first and last times bound it.
    const std::string file = plusarg(context.get(), "trace_file");
    const std::string from_text = plusarg(context.get(), "trace_from_ns");
    const std::string to_text = plusarg(context.get(), "trace_to_ns");
    if (!file.empty() && (from_text.empty() || to_text.empty())) {
        VL_PRINTF("power_trace: +trace_file needs +trace_from_ns and +trace_to_ns\n");
        return 2;
    }
    const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::llround(std::atof(from_text.c_str()) * steps_per_ns));
    const uint64_t to = static_cast<uint64_t>(std::llround(std::atof(to_text.c_str()) * steps_per_ns));
    std::unique_ptr<VerilatedVcdC> trace{new VerilatedVcdC};
    const std::string scope = plusarg(context.get(), "trace_scope");
    if (!file.empty()) {
        top->trace(trace.get(), 99);
        const std::string levels = plusarg(context.get(), "trace_levels");
        if (!scope.empty()) trace->dumpvars(levels.empty() ? 0 : std::atoi(levels.c_str()), scope);
    }
    bool open = false;

    // SIMULATION
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !open && now >= from) {
            trace->open(file.c_str());
            open = true;
        }
        if (open) trace->dump(now);
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (open && next > to) {
            trace->dump(to);
            break;
        }
        context->time(next);
    }

    if (file.empty()) {
        top->final();
        return 0;
    }
    if (!open) {
        VL_PRINTF("power_trace: the run ended at %llu before the window opened\n",
                  static_cast<unsigned long long>(context->time()));
        return 1;
    }
    trace->close();
    VL_PRINTF("power_trace: dumped %s from %llu to %llu\n", file.c_str(), static_cast<unsigned long long>(from),
              static_cast<unsigned long long>(to));
    return 0;
}
