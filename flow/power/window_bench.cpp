// Workload bench whose activity is traced over the steady traffic window alone

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static double plusarg_number(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) {
        std::fprintf(stderr, "window_bench: +%s= is missing\n", name.c_str());
        std::exit(2);
    }
    return std::atof(match.c_str() + name.size() + 2);
}

static std::string plusarg_text(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) {
        std::fprintf(stderr, "window_bench: +%s= is missing\n", name.c_str());
        std::exit(2);
    }
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    // Window edges in the simulator's time unit
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t start = std::llround(plusarg_number(*context, "window_start_ns") * units_per_ns);
    const uint64_t end = std::llround(plusarg_number(*context, "window_end_ns") * units_per_ns);
    const std::string window_file = plusarg_text(*context, "window_saif");
    const std::string opening_file = plusarg_text(*context, "opening_saif");
    if (end <= start) {
        std::fprintf(stderr, "window_bench: the window ends before it starts\n");
        return 2;
    }

    // The SAIF writer counts the time before it was opened as low time, and a bit found high
    // at the opening as one toggle. A second trace opened and closed at the window's start
    // holds exactly that share, which is taken off afterwards.
    VerilatedSaifC window;
    VerilatedSaifC opening;
    enum { before, open, closed } state = before;
    uint64_t opened_at = 0;
    uint64_t closed_at = 0;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (state == before && now >= start) {
            bench->trace(&window, 99);
            bench->trace(&opening, 99);
            window.open(window_file.c_str());
            opening.open(opening_file.c_str());
            window.dump(now);
            opening.dump(now);
            opening.close();
            opened_at = now;
            state = open;
        } else if (state == open) {
            window.dump(now);
            if (now >= end) {
                window.close();
                closed_at = now;
                state = closed;
            }
        }
        if (!bench->eventsPending())
            break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (state != closed) {
        std::fprintf(stderr, "window_bench: the run ended at %llu before the window closed\n",
                     static_cast<unsigned long long>(context->time()));
        return 1;
    }
    std::printf("WINDOW opened %.3f ns closed %.3f ns\n", opened_at / units_per_ns, closed_at / units_per_ns);
    return 0;
}
