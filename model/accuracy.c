#include "sfu_model.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef struct {
    const char *name;
    unsigned code;
    double ulp_bound;
    double absolute_bound;
    double ulp_floor;
    double absolute_ceiling;
    long samples;
    long rounded;
    long faithful;
    long range;
    double max_ulp;
    double max_absolute;
    double term_bound;
    double max_term_ulp;
    uint32_t worst_operand;
} figure;

static double pi;
static int failures;

static double word_value(uint32_t word)
{
    float value;

    memcpy(&value, &word, sizeof value);
    return value;
}

static uint32_t value_word(float value)
{
    uint32_t word;

    memcpy(&word, &value, sizeof word);
    return word;
}

static uint32_t mix(uint32_t value)
{
    value ^= value >> 16;
    value *= 0x7feb352du;
    value ^= value >> 15;
    value *= 0x846ca68bu;
    value ^= value >> 16;
    return value;
}

/* reference after flushing and overflow, as the format defines them */
static double format_reference(double reference)
{
    if (fabs(reference) < 0x1p-126)
        return copysign(0.0, reference);
    if (fabs(reference) >= 0x1p128 * (1.0 - 0x1p-25))
        return copysign(INFINITY, reference);
    return reference;
}

static void record(figure *fig, uint32_t operand, uint32_t result, double reference)
{
    double expected = format_reference(reference);
    double value = word_value(result);
    double absolute;
    double ulp;
    double error;
    int exponent;

    fig->samples++;
    if (isinf(expected) || expected == 0.0) {
        if (value == expected) {
            fig->range++;
            fig->rounded++;
            fig->faithful++;
            return;
        }
    }

    if (isinf(value))
        value = copysign(0x1p128, value);
    absolute = fabs(value - reference);
    frexp(reference, &exponent);
    if (exponent < -125)
        exponent = -125;
    ulp = ldexp(1.0, exponent - 24);
    error = absolute / ulp;

    if (result == value_word((float)expected))
        fig->rounded++;
    if (error < 1.0)
        fig->faithful++;
    if (fabs(reference) >= fig->ulp_floor && error > fig->max_ulp) {
        fig->max_ulp = error;
        fig->worst_operand = operand;
    }
    if (fabs(reference) < fig->absolute_ceiling && absolute > fig->max_absolute)
        fig->max_absolute = absolute;
}

static double reference(unsigned code, double x)
{
    switch (code) {
    case SFU_OP_RCP:
        return 1.0 / x;
    case SFU_OP_RSQ:
        return 1.0 / sqrt(x);
    case SFU_OP_LOG2:
        return log2(x);
    case SFU_OP_EXP2:
        return exp2(x);
    case SFU_OP_SIN:
        return sin(2.0 * pi * (x - floor(x)));
    default:
        return cos(2.0 * pi * (x - floor(x)));
    }
}

static void measure_operand(figure *fig, const sfu_table *table, uint32_t operand)
{
    uint32_t result = sfu_lane(fig->code, operand, table, NULL);

    record(fig, operand, result, reference(fig->code, word_value(operand)));
}

/* every exponent with 2^14 fractions each, and every fraction of the central exponents */
static void sweep(figure *fig, const sfu_table *table, int exponent_low, int exponent_high, int both_signs,
                  const int *central, int central_count)
{
    int sign;
    int exponent;
    uint32_t k;
    int c;

    for (sign = 0; sign <= both_signs; sign++) {
        for (exponent = exponent_low; exponent <= exponent_high; exponent++) {
            for (k = 0; k < (1u << 14); k++) {
                uint32_t fraction = (k << 9) | (mix(k ^ ((uint32_t)exponent << 16)) & 0x1ff);

                measure_operand(fig, table, ((uint32_t)sign << 31) | ((uint32_t)exponent << 23) | fraction);
            }
        }
        for (c = 0; c < central_count; c++)
            for (k = 0; k < (1u << 23); k++)
                measure_operand(fig, table, ((uint32_t)sign << 31) | ((uint32_t)central[c] << 23) | k);
    }
}

/* exponents within 24 of each other, so that terms overlap and sometimes cancel */
static void sweep_interpolation(figure *fig)
{
    uint32_t k;

    for (k = 0; k < 4000000; k++) {
        int base = 30 + (int)(mix(k * 4 + 0x51) % 190);
        uint32_t word[3];
        uint32_t xy = mix(k * 4 + 3);
        unsigned pixel = k & 3;
        double xp = (double)((xy & 0xffff) + 16 * (pixel & 1)) / 16.0;
        double yp = (double)((xy >> 16) + 16 * (pixel >> 1)) / 16.0;
        int w;

        for (w = 0; w < 3; w++) {
            uint32_t random = mix(k * 4 + (uint32_t)w + 0x9e37);

            word[w] = (random & 0x807fffffu) | ((uint32_t)(base + (int)((random >> 23) % 25) - 12) << 23);
        }

        {
            double a = word_value(word[0]) * xp;
            double b = word_value(word[1]) * yp;
            double c = word_value(word[2]);
            double largest = fmax(fabs(a + b + c), fmax(fabs(a), fmax(fabs(b), fabs(c))));
            uint32_t result = sfu_pixel(word[0], word[1], word[2], xy, pixel, NULL);
            int exponent;
            double error;

            record(fig, k, result, a + b + c);
            frexp(largest, &exponent);
            error = fabs(word_value(result) - (a + b + c)) / ldexp(1.0, exponent - 24);
            if (error > fig->max_term_ulp)
                fig->max_term_ulp = error;
        }
    }
}

/* exact cases */

static void expect(const char *what, uint32_t result, uint32_t wanted)
{
    if (result != wanted) {
        printf("exact case failed: %s gives %08x, expected %08x\n", what, result, wanted);
        failures++;
    }
}

static void exact_cases(const sfu_table *table)
{
    char what[64];
    int exponent;
    int k;

    for (exponent = 1; exponent <= 253; exponent++) {
        uint32_t power = (uint32_t)exponent << 23;
        uint32_t inverse = (uint32_t)(254 - exponent) << 23;

        snprintf(what, sizeof what, "rcp %08x", power);
        expect(what, sfu_lane(SFU_OP_RCP, power, table, NULL), inverse);
        expect(what, sfu_lane(SFU_OP_RCP, power | 0x80000000u, table, NULL), inverse | 0x80000000u);
        snprintf(what, sizeof what, "log2 %08x", power);
        expect(what, sfu_lane(SFU_OP_LOG2, power, table, NULL), value_word((float)(exponent - 127)));
        if (exponent % 2 == 1) {
            snprintf(what, sizeof what, "rsq %08x", power);
            expect(what, sfu_lane(SFU_OP_RSQ, power, table, NULL), (uint32_t)(127 - (exponent - 127) / 2) << 23);
        }
    }

    for (k = -126; k <= 127; k++) {
        snprintf(what, sizeof what, "exp2 %d", k);
        expect(what, sfu_lane(SFU_OP_EXP2, value_word((float)k), table, NULL), (uint32_t)(k + 127) << 23);
    }
    expect("exp2 2^-24", sfu_lane(SFU_OP_EXP2, 0x33800000u, table, NULL), 0x3f800000u);
    expect("exp2 -0", sfu_lane(SFU_OP_EXP2, 0x80000000u, table, NULL), 0x3f800000u);

    for (k = -8; k <= 8; k++) {
        snprintf(what, sizeof what, "sin %d/2", k);
        expect(what, sfu_lane(SFU_OP_SIN, value_word(k / 2.0f), table, NULL), 0);
        snprintf(what, sizeof what, "cos %d/2+1/4", k);
        expect(what, sfu_lane(SFU_OP_COS, value_word(k / 2.0f + 0.25f), table, NULL), 0);
    }
    expect("sin 1/4", sfu_lane(SFU_OP_SIN, 0x3e800000u, table, NULL), 0x3f800000u);
    expect("cos 0", sfu_lane(SFU_OP_COS, 0, table, NULL), 0x3f800000u);

    expect("rcp +0", sfu_lane(SFU_OP_RCP, 0x00000000u, table, NULL), 0x7f800000u);
    expect("rcp -denormal", sfu_lane(SFU_OP_RCP, 0x80000001u, table, NULL), 0xff800000u);
    expect("rcp -inf", sfu_lane(SFU_OP_RCP, 0xff800000u, table, NULL), 0x80000000u);
    expect("rsq -1", sfu_lane(SFU_OP_RSQ, 0xbf800000u, table, NULL), SFU_CANONICAL_NAN);
    expect("rsq -0", sfu_lane(SFU_OP_RSQ, 0x80000000u, table, NULL), 0xff800000u);
    expect("rsq +inf", sfu_lane(SFU_OP_RSQ, 0x7f800000u, table, NULL), 0);
    expect("log2 +0", sfu_lane(SFU_OP_LOG2, 0, table, NULL), 0xff800000u);
    expect("log2 -1", sfu_lane(SFU_OP_LOG2, 0xbf800000u, table, NULL), SFU_CANONICAL_NAN);
    expect("exp2 -inf", sfu_lane(SFU_OP_EXP2, 0xff800000u, table, NULL), 0);
    expect("exp2 128", sfu_lane(SFU_OP_EXP2, 0x43000000u, table, NULL), 0x7f800000u);
    expect("sin inf", sfu_lane(SFU_OP_SIN, 0x7f800000u, table, NULL), SFU_CANONICAL_NAN);
    expect("cos nan", sfu_lane(SFU_OP_COS, 0xffc01234u, table, NULL), SFU_CANONICAL_NAN);

    /* integer planes at whole pixel positions */
    for (k = 0; k < 20000; k++) {
        int a = (int)(mix((uint32_t)k * 3) % 2001) - 1000;
        int b = (int)(mix((uint32_t)k * 3 + 1) % 2001) - 1000;
        int c = (int)(mix((uint32_t)k * 3 + 2) % 200001) - 100000;
        uint32_t x = mix((uint32_t)k + 0x7777) % 4095;
        uint32_t y = mix((uint32_t)k + 0x3333) % 4095;
        unsigned pixel = (unsigned)k & 3;
        int exact = a * (int)(x + (pixel & 1)) + b * (int)(y + (pixel >> 1)) + c;

        snprintf(what, sizeof what, "ipa %d %d %d at %u %u pixel %u", a, b, c, x, y, pixel);
        expect(what, sfu_pixel(value_word((float)a), value_word((float)b), value_word((float)c), (y << 20) | (x << 4),
                               pixel, NULL),
               exact == 0 ? 0 : value_word((float)exact));
    }
    expect("ipa inf at x 0", sfu_pixel(0x7f800000u, 0x3f800000u, 0, 0x00100000u, 0, NULL), SFU_CANONICAL_NAN);
    expect("ipa inf at x 1", sfu_pixel(0x7f800000u, 0x3f800000u, 0, 0x00100000u, 1, NULL), 0x7f800000u);
    expect("ipa inf minus inf", sfu_pixel(0x7f800000u, 0x3f800000u, 0xff800000u, 0x00000010u, 0, NULL),
           SFU_CANONICAL_NAN);
}

/* report */

static void report(figure *fig)
{
    int bad_ulp = fig->max_ulp > fig->ulp_bound;
    int bad_absolute = fig->absolute_bound > 0 && fig->max_absolute > fig->absolute_bound;

    printf("%-6s %10ld %10ld %10ld %8ld %9.3f %6.2f", fig->name, fig->samples, fig->rounded, fig->faithful, fig->range,
           fig->max_ulp, fig->ulp_bound);
    if (fig->absolute_bound > 0)
        printf(" %10.3e %9.2e", fig->max_absolute, fig->absolute_bound);
    else
        printf(" %10s %9s", "", "");
    printf("  %s", bad_ulp || bad_absolute ? "FAIL" : "pass");
    if (fig->code == SFU_OP_IPA)
        printf("  (worst in sample %u)\n", fig->worst_operand);
    else
        printf("  (worst at %08x)\n", fig->worst_operand);
    if (bad_ulp || bad_absolute)
        failures++;

    if (fig->term_bound > 0) {
        int bad_term = fig->max_term_ulp > fig->term_bound;

        printf("%-6s error in ulps of the largest term or result %.3f, bound %.2f  %s\n", fig->name, fig->max_term_ulp,
               fig->term_bound, bad_term ? "FAIL" : "pass");
        if (bad_term)
            failures++;
    }
}

int main(int argc, char **argv)
{
    static const int rcp_central[] = {127};
    static const int rsq_central[] = {127, 128};
    static const int log2_central[] = {126, 127};
    static const int exp2_central[] = {126};
    static const int sine_central[] = {125, 126};
    figure figures[] = {
        {.name = "rcp", .code = SFU_OP_RCP, .ulp_bound = 1.10},
        {.name = "rsq", .code = SFU_OP_RSQ, .ulp_bound = 1.75},
        {.name = "log2", .code = SFU_OP_LOG2, .ulp_bound = 0.75, .absolute_bound = 6.2e-8, .ulp_floor = 1.0,
         .absolute_ceiling = 1.0},
        {.name = "exp2", .code = SFU_OP_EXP2, .ulp_bound = 2.05},
        {.name = "sin", .code = SFU_OP_SIN, .ulp_bound = 6.30, .absolute_bound = 4.7e-7, .ulp_floor = 0.5,
         .absolute_ceiling = INFINITY},
        {.name = "cos", .code = SFU_OP_COS, .ulp_bound = 4.40, .absolute_bound = 2.9e-7, .ulp_floor = 0.5,
         .absolute_ceiling = INFINITY},
        {.name = "ipa", .code = SFU_OP_IPA, .ulp_bound = 7.60, .term_bound = 0.60},
    };
    sfu_table table;
    int k;

    pi = acos(-1.0);
    sfu_table_build(&table);

    for (k = 1; k < argc; k++) {
        if (strcmp(argv[k], "--table") == 0 && k + 1 < argc) {
            if (sfu_table_read(&table, argv[++k]) != 0) {
                fprintf(stderr, "cannot read table %s\n", argv[k]);
                return 1;
            }
        } else if (strcmp(argv[k], "--perturb") == 0 && k + 1 < argc) {
            /* add 2^12 to c0 of one set, to show that the check catches a bad table entry */
            unsigned set = (unsigned)strtoul(argv[++k], NULL, 0) % SFU_SETS;

            table.set[set] += (uint64_t)1 << (36 + 12);
        } else {
            fprintf(stderr, "usage: %s [--table TABLE.hex] [--perturb SET]\n", argv[0]);
            return 2;
        }
    }

    exact_cases(&table);

    sweep(&figures[0], &table, 1, 254, 1, rcp_central, 1);
    sweep(&figures[1], &table, 1, 254, 0, rsq_central, 2);
    sweep(&figures[2], &table, 1, 254, 0, log2_central, 2);
    sweep(&figures[3], &table, 1, 133, 1, exp2_central, 1);
    sweep(&figures[4], &table, 1, 150, 1, sine_central, 2);
    sweep(&figures[5], &table, 1, 150, 1, sine_central, 2);
    sweep_interpolation(&figures[6]);

    printf("%-6s %10s %10s %10s %8s %9s %6s %10s %9s\n", "func", "samples", "rounded", "faithful", "zero/inf", "max ulp",
           "bound", "max abs", "bound");
    for (k = 0; k < (int)(sizeof figures / sizeof figures[0]); k++)
        report(&figures[k]);

    if (failures) {
        printf("accuracy check failed: %d\n", failures);
        return 1;
    }
    printf("accuracy check passed\n");
    return 0;
}
