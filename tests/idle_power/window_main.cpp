// Testbench runner that dumps the activity of one time window
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vmce_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Value of +NAME=VALUE, or empty
static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    const std::string prefix = "+" + name + "=";
    if (match.rfind(prefix, 0) != 0) return "";
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vmce_tb> top{new Vmce_tb{context.get(), "mce_tb"}};

    // Without +activity_file the bench just runs
    const std::string path = plusarg(*context, "activity_file");
    const std::string begin_text = plusarg(*context, "activity_begin_ns");
    const std::string end_text = plusarg(*context, "activity_end_ns");
    const bool wanted = !path.empty();
    if (wanted && (begin_text.empty() || end_text.empty())) {
        std::fprintf(stderr, "window_main: +activity_begin_ns and +activity_end_ns are needed\n");
        return 2;
    }

    // Dump times are in the model's precision
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t begin = wanted ? std::llround(std::atof(begin_text.c_str()) * ticks_per_ns) : 0;
    const uint64_t end = wanted ? std::llround(std::atof(end_text.c_str()) * ticks_per_ns) : 0;

    std::unique_ptr<VerilatedVcdC> dump;
    bool dumped = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // The first dump at or after the start gives every starting value
        if (wanted && !dump && !dumped && now >= begin) {
            dump.reset(new VerilatedVcdC);
            top->trace(dump.get(), 99);
            dump->open(path.c_str());
        }
        if (dump) {
            dump->dump(now);
            if (now >= end) {
                dump->close();
                dump.reset();
                dumped = true;
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (wanted && !dumped) {
        std::fprintf(stderr, "window_main: the run ended before %s ns\n", end_text.c_str());
        return 1;
    }
    return 0;
}
