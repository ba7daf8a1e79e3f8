// Simulation loop of every Verilator testbench that sim/run_tests.py builds
#include <memory>

#include "verilated.h"

// QRD_MODEL is the model class (Vtb_top), set by the build with -CFLAGS
#define QRD_STRING(text) #text
#define QRD_HEADER(model) QRD_STRING(model.h)
#include QRD_HEADER(QRD_MODEL)

namespace {

void write_coverage(void* context) {
#if VM_COVERAGE
    static_cast<VerilatedContext*>(context)->coveragep()->write();
#else
    (void)context;
#endif
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::debug(0);
    const std::unique_ptr<VerilatedContext> contextp{new VerilatedContext};
    contextp->threads(1);
    contextp->commandArgs(argc, argv);
    const std::unique_ptr<QRD_MODEL> top{new QRD_MODEL{contextp.get(), ""}};

    // $error, $fatal, $stop and a failed assertion end the run inside vl_fatal, which runs the exit
    // callbacks and then exits with code 1 without returning here. The coverage file is written from
    // such a callback, so that a run stopped on an error still adds its counts.
    Verilated::addExitCb(write_coverage, contextp.get());

    while (!contextp->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        contextp->time(top->nextTimeSlot());
    }
    top->final();

    Verilated::runExitCallbacks();
    contextp->statsPrintSummary();
    return 0;
}
