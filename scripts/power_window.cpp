// ============================================================================
// power_window.cpp  Testbench main that records SAIF over set windows
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vmunising_miu_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
    std::string path;
    double start;
    double end;
};

// POWER_WINDOWS holds "PATH START END" triples in ps, in time order. Without
// it the bench runs untraced, which gives the marks for the traced run.
static bool read_windows(std::vector<Window>& windows) {
    const char* text = std::getenv("POWER_WINDOWS");
    if (!text) return true;
    std::istringstream words(text);
    Window window;
    while (words >> window.path >> window.start >> window.end) {
        if (window.end <= window.start) return false;
        if (!windows.empty() && window.start < windows.back().end) return false;
        windows.push_back(window);
    }
    return words.eof() && !windows.empty();
}

int main(int argc, char** argv) {
    std::vector<Window> windows;
    if (!read_windows(windows)) {
        std::fprintf(stderr, "power_window: POWER_WINDOWS must hold PATH START END triples in time order\n");
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vmunising_miu_tb>(context.get());

    // Each window opens at the first time step at or after its start and
    // closes at the first one at or after its end. Times are dumped from the
    // window's opening, because the SAIF writer counts its duration from 0.
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t opened = 0;
    size_t next = 0;
    auto close = [&](uint64_t now) {
        saif->close();
        saif.reset();
        std::printf("POWER_WINDOW %s %llu %llu\n", windows[next].path.c_str(),
                    static_cast<unsigned long long>(opened), static_cast<unsigned long long>(now));
        ++next;
    };
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!saif && next < windows.size() && now >= windows[next].start) {
            saif = std::make_unique<VerilatedSaifC>();
            bench->trace(saif.get(), 99);
            saif->open(windows[next].path.c_str());
            opened = now;
        }
        if (saif) {
            saif->dump(now - opened);
            if (now >= windows[next].end) close(now);
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    // The bench stops on a falling edge, so a window that ends with the run
    // is closed there and its span is judged by the caller.
    if (saif) close(context->time());
    if (next < windows.size()) {
        std::fprintf(stderr, "power_window: the bench ended before %s opened\n", windows[next].path.c_str());
        return 3;
    }
    std::printf("POWER_WINDOW done\n");
    return 0;
}
