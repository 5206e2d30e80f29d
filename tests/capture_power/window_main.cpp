// Testbench runner that dumps each window the bench opens to a file of its own
#include <cstdio>
#include <memory>
#include <string>

#include "Vcapture_power_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vcapture_power_tb> top{new Vcapture_power_tb{context.get(), "capture_power_tb"}};

    const std::string match = context->commandArgsPlusMatch("window_dir=");
    const std::string prefix = "+window_dir=";
    const std::string folder = match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : "";

    // One trace object, opened again for each window. Every open starts
    // with a full dump, which gives the window's starting values.
    VerilatedVcdC dump;
    bool traced = false;
    int windows = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        if (!folder.empty() && top->window_open && !dump.isOpen()) {
            if (!traced) {
                top->trace(&dump, 99);
                traced = true;
            }
            char name[32];
            std::snprintf(name, sizeof name, "/window_%04d.vcd", top->window_index);
            dump.open((folder + name).c_str());
            if (!dump.isOpen()) {
                std::fprintf(stderr, "window_main: cannot write %s%s\n", folder.c_str(), name);
                return 2;
            }
        }
        if (dump.isOpen()) {
            dump.dump(now);
            if (!top->window_open) {
                dump.close();
                windows++;
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (dump.isOpen()) dump.close();
    std::printf("window_main: %d windows dumped\n", windows);
    return 0;
}
