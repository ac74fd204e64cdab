// Random and corner operands through sae_fpadd against the integer reference
#include "Vsae_fpadd.h"
#include "verilated.h"
#include "fpadd_reference.h"
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

static std::mt19937_64 generator(1);

static uint32_t random_bits() { return (uint32_t)generator(); }

static uint32_t near_operand(uint32_t other)
{
    // same or adjacent exponent, short mantissa patterns, to reach ties and cancellation
    int exponent = ((other >> 23) & 0xFF) + (int)(generator() % 5) - 2;
    if (exponent < 0)
        exponent = 0;
    if (exponent > 255)
        exponent = 255;
    uint32_t fraction = (uint32_t)generator() & 0x7FFFFF;
    switch (generator() % 4) {
    case 0: fraction = other & 0x7FFFFF; break;
    case 1: fraction = (other & 0x7FFFFF) ^ (1u << (generator() % 23)); break;
    case 2: fraction &= 0x7 << (generator() % 20); break;
    default: break;
    }
    uint32_t sign = (uint32_t)(generator() & 1) << 31;
    return sign | ((uint32_t)exponent << 23) | fraction;
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    long count = argc > 1 ? atol(argv[1]) : 2000000;
    Vsae_fpadd dut;

    std::vector<uint32_t> corners = {
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
        0x00800001, 0x00FFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x33800000,
        0x33800001, 0x34000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x73800000,
        0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
        0x4B000000, 0x4B7FFFFF, 0x3EFFFFFF, 0x01000000, 0x00FFFFFE, 0x0B800000};

    std::vector<std::pair<uint32_t, uint32_t>> operands;
    for (uint32_t x : corners)
        for (uint32_t y : corners)
            operands.push_back({x, y});
    for (long n = 0; n < count; n++) {
        uint32_t x = random_bits();
        uint32_t y;
        switch (n % 4) {
        case 0: y = random_bits(); break;
        case 1: y = near_operand(x); break;
        case 2: y = near_operand(x) ^ 0x80000000u; break;
        default:
            x = (x & 0x807FFFFF) | ((uint32_t)(generator() % 6) << 23);
            y = near_operand(x);
            break;
        }
        operands.push_back({x, y});
    }

    long errors = 0;
    size_t total = operands.size();
    for (size_t cycle = 0; cycle < total + 1; cycle++) {
        if (cycle < total) {
            dut.in_a = operands[cycle].first;
            dut.in_b = operands[cycle].second;
        }
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        if (cycle >= 1) {
            uint32_t a = operands[cycle - 1].first, b = operands[cycle - 1].second;
            uint32_t expected = fpadd_reference(a, b);
            if (dut.sum != expected) {
                if (errors < 20)
                    printf("MISMATCH a=%08x b=%08x sum=%08x expected=%08x\n", a, b, dut.sum, expected);
                errors++;
            }
            if (fpadd_reference(b, a) != expected) {
                if (errors < 20)
                    printf("REFERENCE NOT COMMUTATIVE a=%08x b=%08x\n", a, b);
                errors++;
            }
        }
    }
    printf("fpadd: %zu operand pairs, %ld errors\n", total, errors);
    printf(errors ? "FAIL\n" : "PASS\n");
    return errors ? 1 : 0;
}
