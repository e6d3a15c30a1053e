// Workload run of the bench that records the activity of the whole run into a SAIF file

#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const std::string saif_file = plusarg(context.get(), "saif");
    const std::string scope = plusarg(context.get(), "saif_scope");
    if (saif_file.empty() || scope.empty()) {
        std::fprintf(stderr, "saif_main: +saif=FILE and +saif_scope=SCOPE are needed\n");
        return 2;
    }

    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "TOP"}};
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.dumpvars(99, "TOP." + scope);
    saif.open(saif_file.c_str());
    if (!saif.isOpen()) {
        std::fprintf(stderr, "saif_main: cannot open %s\n", saif_file.c_str());
        return 2;
    }

    // Each time slot is sampled once it has settled, so a pulse inside one slot is no toggle.
    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    if (!context->gotFinish()) {
        std::fprintf(stderr, "saif_main: no events left before $finish at %s\n",
                     std::to_string(context->time()).c_str());
        saif.close();
        return 3;
    }
    bench->final();
    saif.close();
    std::printf("saif_main: %s written at %s ps\n", saif_file.c_str(),
                std::to_string(context->time()).c_str());
    return 0;
}
