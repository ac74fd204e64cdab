// Integer reference of the FP32 addition rules
#pragma once
#include <stdint.h>
#include <stdbool.h>

static inline uint32_t fpadd_reference(uint32_t a, uint32_t b)
{
    const uint32_t canonical_nan = 0x7FC00000u;
    int a_sign = a >> 31, b_sign = b >> 31;
    int a_exp = (a >> 23) & 0xFF, b_exp = (b >> 23) & 0xFF;
    uint32_t a_frac = a & 0x7FFFFF, b_frac = b & 0x7FFFFF;

    // specials
    if ((a_exp == 255 && a_frac) || (b_exp == 255 && b_frac))
        return canonical_nan;
    if (a_exp == 255 && b_exp == 255)
        return a_sign == b_sign ? a : canonical_nan;
    if (a_exp == 255)
        return a;
    if (b_exp == 255)
        return b;

    // inputs below the normal range count as zero
    bool a_zero = a_exp == 0, b_zero = b_exp == 0;
    if (a_zero && b_zero)
        return (uint32_t)(a_sign & b_sign) << 31;
    if (a_zero)
        return b;
    if (b_zero)
        return a;

    // exact sum in units of 2^(low_exp - 150)
    int low_exp = a_exp < b_exp ? a_exp : b_exp;
    int spread = a_exp > b_exp ? a_exp - b_exp : b_exp - a_exp;
    if (spread > 60)
        return a_exp > b_exp ? a : b;
    __int128 a_value = (__int128)(a_frac | 0x800000) << (a_exp - low_exp);
    __int128 b_value = (__int128)(b_frac | 0x800000) << (b_exp - low_exp);
    __int128 total = (a_sign ? -a_value : a_value) + (b_sign ? -b_value : b_value);
    if (total == 0)
        return 0;
    int sign = total < 0;
    unsigned __int128 magnitude = sign ? -total : total;

    // round to 24 bits, nearest even
    int top = 127;
    while (!((magnitude >> top) & 1))
        top--;
    uint64_t q;
    int exponent;
    if (top > 23) {
        int shift = top - 23;
        unsigned __int128 rest = magnitude & ((((unsigned __int128)1) << shift) - 1);
        unsigned __int128 half = ((unsigned __int128)1) << (shift - 1);
        q = (uint64_t)(magnitude >> shift);
        if (rest > half || (rest == half && (q & 1)))
            q++;
        if (q == (1u << 24)) {
            q >>= 1;
            shift++;
        }
        exponent = low_exp + shift;
    } else {
        q = (uint64_t)(magnitude << (23 - top));
        exponent = low_exp - (23 - top);
    }

    // range
    if (exponent <= 0)
        return (uint32_t)sign << 31;
    if (exponent >= 255)
        return ((uint32_t)sign << 31) | 0x7F800000u;
    return ((uint32_t)sign << 31) | ((uint32_t)exponent << 23) | (uint32_t)(q & 0x7FFFFF);
}
