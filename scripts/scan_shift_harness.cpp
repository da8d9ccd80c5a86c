// Scan shift harness

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan_bench.h"
#include "verilated.h"

int main(int argc, char** argv) {
    if (argc < 4) {
        std::fprintf(stderr, "usage: %s VECTORS RESPONSES SEED\n", argv[0]);
        return 2;
    }
    std::FILE* vectors = std::fopen(argv[1], "r");
    std::FILE* responses = std::fopen(argv[2], "w");
    if (!vectors || !responses) {
        std::fprintf(stderr, "harness: cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    // start every register from its own random value, as silicon does
    const auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(std::atoi(argv[3]));
    const auto bench = std::make_unique<Vscan_bench>(context.get());

    // settle with the clocks low
    bench->clk = 0;
    bench->scan_en = 1;
    bench->scan_in = 0;
    bench->eval();

    // apply each vector with the clocks low, read the chain ends, then raise the clocks
    const auto start = std::chrono::steady_clock::now();
    unsigned scan_en = 0;
    unsigned long long scan_in = 0;
    unsigned long cycle = 0;
    while (std::fscanf(vectors, "%u %llx", &scan_en, &scan_in) == 2) {
        bench->clk = 0;
        bench->eval();
        bench->scan_en = scan_en;
        bench->scan_in = static_cast<uint8_t>(scan_in);
        bench->eval();
        std::fprintf(responses, "%x\n", static_cast<unsigned>(bench->scan_out));
        bench->clk = 1;
        bench->eval();
        ++cycle;
        if (cycle % 5000 == 0) {
            const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            std::printf("harness: %lu shift clocks in %.1f s\n", cycle, seconds);
            std::fflush(stdout);
        }
    }

    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("harness: done, %lu clocks in %.1f s\n", cycle, seconds);
    bench->final();
    std::fclose(vectors);
    std::fclose(responses);
    return 0;
}
