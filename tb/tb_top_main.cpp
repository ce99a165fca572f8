#include "Vtb_top.h"
#include "verilated.h"

#include <chrono>
#include <cstdio>
#include <ctime>
#include <memory>

static int failures = -1;
static unsigned long long steps = 0;
static const auto start = std::chrono::steady_clock::now();

extern "C" int tb_assertion_errors() { return Verilated::threadContextp()->errorCount(); }

// the speed of the run goes into the log just ahead of the result line
extern "C" void tb_set_result(int count) {
    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    const double cpu = static_cast<double>(std::clock()) / CLOCKS_PER_SEC;
    const double simulated_us = static_cast<double>(Verilated::threadContextp()->time()) / 1.0e6;
    std::printf("tb_top: speed %.0f us simulated in %.0f s wall and %.0f s cpu, %.2f us a wall second, %llu time steps\n",
                simulated_us, wall, cpu, simulated_us / wall, steps);
    failures = count;
}

// Immediate assertions in the design report through $error. The error limit is
// raised so that they are counted to the end of the run instead of stopping it.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->errorLimit(1000000);
    context->quiet(true);
    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), "tb_top"}};

    while (!context->gotFinish() && failures < 0) {
        top->eval();
        ++steps;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    return failures == 0 ? 0 : 1;
}
