// Verilator main for the power runs: the bench as it is, with the design's activity saved as SAIF
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vsauger_fpu_tb.h"

#include <memory>
#include <string>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vsauger_fpu_tb> top{new Vsauger_fpu_tb{context.get(), ""}};

    const std::string option = "+activity=";
    std::string file = context->commandArgsPlusMatch("activity=");
    if (file.size() <= option.size()) {
        VL_PRINTF("activity_main: +activity=FILE is missing\n");
        return 2;
    }
    file = file.substr(option.size());

    // Only the design instance is recorded, so the file holds the netlist's nets and little else.
    VerilatedSaifC trace;
    trace.dumpvars(99, "sauger_fpu_tb.dut");
    top->trace(&trace, 99);
    trace.open(file.c_str());

    while (!context->gotFinish()) {
        top->eval();
        trace.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    trace.close();
    return context->gotFinish() ? 0 : 1;
}
