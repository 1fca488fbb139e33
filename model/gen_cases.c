#include "sfu_model.h"

#include <stdio.h>
#include <string.h>

#define DIGITS 779

typedef struct {
    uint64_t state;
} random_source;

static uint64_t next(random_source *source)
{
    uint64_t x = source->state;

    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    source->state = x;
    return x;
}

static uint32_t below(random_source *source, uint32_t limit)
{
    return (uint32_t)(next(source) % limit);
}

static uint32_t bits(random_source *source, int count)
{
    return count >= 32 ? (uint32_t)next(source) : (uint32_t)next(source) & ((1u << count) - 1);
}

static uint32_t make_float(uint32_t sign, int exponent, uint32_t fraction)
{
    return (sign << 31) | ((uint32_t)exponent << 23) | (fraction & 0x7fffff);
}

static uint32_t random_float(random_source *source, int low, int high)
{
    int exponent = low + (int)below(source, (uint32_t)(high - low + 1));

    return make_float(bits(source, 1), exponent, bits(source, 23));
}

static uint32_t float_bits(float value)
{
    uint32_t word;

    memcpy(&word, &value, sizeof word);
    return word;
}

static float bits_float(uint32_t word)
{
    float value;

    memcpy(&value, &word, sizeof value);
    return value;
}

static uint32_t random_mask(random_source *source)
{
    switch (below(source, 8)) {
    case 0:
        return 0xffffffffu;
    case 1:
        return 0x0000000fu << (4 * below(source, 8));
    case 2:
        return 1u << below(source, 32);
    case 3:
        return ~(1u << below(source, 32));
    default:
        return bits(source, 32);
    }
}

/* operand pools */

static const uint32_t edge_values[] = {
    0x00000000, 0x80000000, 0x00000001, 0x807fffff, 0x00400000, 0x80000123,
    0x7f800000, 0xff800000,
    0x7fc00000, 0xffc00000, 0x7f800001, 0xff800001, 0x7fbfffff, 0x7fffffff, 0xffffffff, 0x7fc12345,
    0x00800000, 0x80800000, 0x00ffffff, 0x7f7fffff, 0xff7fffff, 0x7f000000,
    0x3f800000, 0xbf800000, 0x3f800001, 0x3fffffff, 0x40000000, 0x3f7fffff, 0x3f000000,
};

static const float exp2_values[] = {
    127.0f, 127.5f, 127.99999f, 128.0f, 128.5f, 200.0f, 255.99998f, 256.0f,
    -126.0f, -126.5f, -127.0f, -127.99999f, -128.0f, -149.0f, -150.0f, -255.99998f, -256.0f,
    0.0f, 1.0f, -1.0f, 0.5f, -0.5f, 1e-10f, -1e-10f, 1e-3f, -1e-3f, 5.9604645e-8f, -5.9604645e-8f,
    1.1920929e-7f, -1.1920929e-7f, 3.0f, -3.0f, 0.9999999f, -0.9999999f,
};

static const float sine_values[] = {
    0.0f, 0.25f, 0.5f, 0.75f, 1.0f, 1.25f, 2.0f, -0.25f, -0.5f, -0.75f, -1.0f,
    0.24999999f, 0.25000003f, 0.49999997f, 0.50000006f, 0.7499999f, 0.75000006f, 0.99999994f,
    2.9802322e-8f, 5.9604645e-8f, 1e-9f, -1e-9f, 1e-20f,
    1048576.25f, 4194304.5f, 8388608.0f, 16777216.0f, 33554432.0f, 1e30f, -1e30f, 3.4e38f,
    0.125f, 0.375f, 0.0625f, 0.1f, 0.3f, 0.7f, 123.456f, -98.765f,
};

static uint32_t pick_edge(random_source *source)
{
    return edge_values[below(source, sizeof edge_values / sizeof edge_values[0])];
}

static uint32_t power_of_two(random_source *source)
{
    return make_float(bits(source, 1), 1 + (int)below(source, 254), 0);
}

static uint32_t special_operand(random_source *source, unsigned code)
{
    unsigned choice = below(source, 10);

    if (choice < 4)
        return pick_edge(source);
    if (choice < 6)
        return power_of_two(source);

    switch (code) {
    case SFU_OP_RSQ:
    case SFU_OP_LOG2:
        return choice < 8 ? random_float(source, 1, 254) | 0x80000000u : random_float(source, 120, 134) & 0x7fffffffu;
    case SFU_OP_EXP2: {
        float value = exp2_values[below(source, sizeof exp2_values / sizeof exp2_values[0])];

        return choice < 8 ? float_bits(value) : random_float(source, 132, 134);
    }
    case SFU_OP_SIN:
    case SFU_OP_COS: {
        float value = sine_values[below(source, sizeof sine_values / sizeof sine_values[0])];

        if (choice < 8)
            return float_bits(value);
        return random_float(source, 145, 152);
    }
    default:
        return random_float(source, choice < 8 ? 1 : 250, choice < 8 ? 6 : 254);
    }
}

/* a quarter of the operands take any exponent, the rest stay where the result depends on them */
static uint32_t sfu_operand(random_source *source, unsigned code)
{
    if (below(source, 4) == 0)
        return random_float(source, 0, 255);

    switch (code) {
    case SFU_OP_EXP2:
        return random_float(source, 100, 135);
    case SFU_OP_SIN:
    case SFU_OP_COS:
        return random_float(source, 98, 152);
    case SFU_OP_RSQ:
    case SFU_OP_LOG2:
        return random_float(source, 1, 254) & 0x7fffffffu;
    default:
        return random_float(source, 1, 254);
    }
}

static void interpolation_quad(random_source *source, uint32_t *word, int special)
{
    unsigned kind = below(source, 8);
    int base = 1 + (int)below(source, 254);
    uint32_t x = bits(source, 16);
    uint32_t y = bits(source, 16);
    int k;

    for (k = 0; k < 3; k++) {
        int exponent = base - 12 + (int)below(source, 25);

        if (exponent < 1)
            exponent = 1;
        if (exponent > 254)
            exponent = 254;
        word[k] = make_float(bits(source, 1), exponent, bits(source, 23));
    }

    if (kind == 0) {
        word[0] = random_float(source, 0, 255);
        word[1] = random_float(source, 0, 255);
        word[2] = random_float(source, 0, 255);
    } else if (kind == 1) {
        word[0] = random_float(source, 100, 140);
        word[1] = random_float(source, 100, 140);
        word[2] = float_bits(-(bits_float(word[0]) * (float)x / 16.0f + bits_float(word[1]) * (float)y / 16.0f));
    } else if (kind == 2) {
        word[1] = word[0] ^ 0x80000000u;
        word[2] = below(source, 2) ? 0 : word[2];
        y = x;
    }

    switch (below(source, 8)) {
    case 0:
        x = 0;
        break;
    case 1:
        y = 0;
        break;
    case 2:
        x = 0xffff;
        break;
    case 3:
        y = 0xffff;
        break;
    default:
        break;
    }

    if (special) {
        unsigned count = 1 + below(source, 2);

        while (count--)
            word[below(source, 3)] = pick_edge(source);
        if (below(source, 3) == 0)
            x = 0;
        if (below(source, 3) == 0)
            y = 0;
    }

    word[3] = (y << 16) | x;
}

/* warp sets */

static void fill_interpolation(random_source *source, sfu_warp *warp, int special)
{
    unsigned quad;

    warp->code = SFU_OP_IPA;
    for (quad = 0; quad < 8; quad++)
        interpolation_quad(source, &warp->data[4 * quad], special);
}

/* only the update set reads word 0x10 for a reciprocal, so the two tables agree on every other set */
static uint32_t off_update_word(unsigned code, uint32_t operand)
{
    if (code == SFU_OP_RCP && ((operand >> 17) & 0x3f) == SFU_ALTERNATE_WORD)
        return operand ^ 0x00400000u;
    return operand;
}

static void fill_transcendental(random_source *source, sfu_warp *warp, unsigned code, int special)
{
    unsigned lane;

    warp->code = code;
    for (lane = 0; lane < SFU_LANES; lane++) {
        uint32_t operand = special ? special_operand(source, code) : sfu_operand(source, code);

        warp->data[lane] = off_update_word(code, operand);
    }
}

static void set_ipa(random_source *source, sfu_warp *warp, unsigned number)
{
    fill_interpolation(source, warp, 0);
    warp->mask = number % 4 == 0 ? random_mask(source) : 0xffffffffu;
}

static void set_sfu(random_source *source, sfu_warp *warp, unsigned number)
{
    fill_transcendental(source, warp, number % 6, 0);
    warp->mask = random_mask(source);
}

static void set_mixed(random_source *source, sfu_warp *warp, unsigned number)
{
    unsigned code = below(source, 7);

    (void)number;
    if (code == 6)
        fill_interpolation(source, warp, 0);
    else
        fill_transcendental(source, warp, code, 0);
    warp->mask = random_mask(source);
}

static void set_special(random_source *source, sfu_warp *warp, unsigned number)
{
    unsigned code = number % 7;

    if (code == 6)
        fill_interpolation(source, warp, 1);
    else
        fill_transcendental(source, warp, code, 1);
    warp->mask = number % 5 == 0 ? random_mask(source) : 0xffffffffu;
}

static void set_masks(random_source *source, sfu_warp *warp, unsigned number)
{
    unsigned code = number % 16;

    if (code == SFU_OP_IPA)
        fill_interpolation(source, warp, 0);
    else
        fill_transcendental(source, warp, code, 0);

    switch ((number / 16) % 4) {
    case 0:
        warp->mask = 0;
        break;
    case 1:
        warp->mask = 0xffffffffu;
        break;
    default:
        warp->mask = random_mask(source);
        break;
    }
}

static void set_reserved(random_source *source, sfu_warp *warp, unsigned number)
{
    static const unsigned codes[] = {6, 7, 9, 10, 11, 12, 13, 14, 15};
    unsigned lane;

    warp->code = codes[number % 9];
    for (lane = 0; lane < SFU_LANES; lane++)
        warp->data[lane] = below(source, 4) ? random_float(source, 0, 255) : pick_edge(source);
    warp->mask = number % 3 == 0 ? 0xffffffffu : random_mask(source);
}

/* every lane reads SRAM word 0x10 and gives a normal result with either table */
static void set_update(random_source *source, sfu_warp *warp, unsigned number)
{
    unsigned lane;

    (void)number;
    warp->code = SFU_OP_RCP;
    for (lane = 0; lane < SFU_LANES; lane++) {
        int exponent = 2 + (int)below(source, 250);
        uint32_t fraction = (uint32_t)SFU_ALTERNATE_WORD << 17 | bits(source, 17);

        warp->data[lane] = make_float(bits(source, 1), exponent, fraction);
    }
    warp->mask = random_mask(source);
}

/* interpolation sums with the leading one at every position of the normaliser */

/*
 * the largest |S| is 2^10 * (2 * (2^24 - 1) * 65551 + 16 * (2^24 - 1)), just
 * above 2^51, so bit 51 is the highest that a sum can reach and bit 52 of the
 * normaliser stays clear for every input.
 */
#define NORMALIZE_TOP 51
#define NORMALIZE_PATTERNS 3
#define NORMALIZE_TARGET_WARPS (4 * (NORMALIZE_TOP + 1) * NORMALIZE_PATTERNS)
#define NORMALIZE_WARPS (NORMALIZE_TARGET_WARPS + 2)
#define SIGNIFICAND_LOW (INT64_C(1) << 23)
#define SIGNIFICAND_HIGH (INT64_C(1) << 24)

static int leading_one(uint64_t value)
{
    int position = -1;

    while (value) {
        position++;
        value >>= 1;
    }
    return position;
}

/*
 * warp number n gives each quad the same leading-one position and pattern,
 * and quad q aims at pixel (q + n) mod 4, so four warps in a row reach every
 * pixel of every tile. The patterns are the power of two, ones down to the
 * lowest bit the construction can set, and random bits below the leading one.
 */
static uint64_t normalize_target(unsigned number, unsigned quad, unsigned *pixel)
{
    unsigned group = number / 4;
    int position = (int)(group / NORMALIZE_PATTERNS);
    unsigned pattern = group % NORMALIZE_PATTERNS;
    uint64_t top = UINT64_C(1) << position;
    uint64_t below = top - 1;
    random_source source;
    int lowest;

    *pixel = (quad + number) % 4;

    /* the low sums come from C alone, the high ones from whole terms */
    if (position < 24)
        lowest = 0;
    else if (position < 34)
        lowest = position - 23;
    else
        lowest = 10;
    below &= ~((UINT64_C(1) << lowest) - 1);

    /* keep a sum at bit 51 within reach of the largest terms */
    if (position == NORMALIZE_TOP)
        below &= (UINT64_C(1) << 37) - 1;

    source.state = 0x2545f4914f6cdd1du ^ ((uint64_t)(number * 8 + quad + 1) * 0x9e3779b97f4a7c15u);
    (void)next(&source);

    if (pattern == 0)
        return top;
    if (pattern == 1)
        return top | below;
    return top | (next(&source) & below);
}

static int exponent_for(random_source *source, int position)
{
    int low = position < 34 ? 40 : 20;

    return low + (int)below(source, 160);
}

/* A and B cancel at the pixel, and C sits 37 - position below them */
static void low_sum_quad(random_source *source, uint32_t *word, unsigned pixel, uint64_t magnitude)
{
    int position = leading_one(magnitude);
    int exponent = exponent_for(source, position);
    uint32_t sign = bits(source, 1);
    uint32_t fraction = bits(source, 23);
    uint32_t both = 16 + below(source, 65520);
    uint64_t significand;

    if (position <= 23)
        significand = magnitude << (23 - position);
    else
        significand = magnitude >> (position - 23);

    word[0] = make_float(sign, exponent, fraction);
    word[1] = make_float(sign ^ 1, exponent, fraction);
    word[2] = make_float(bits(source, 1), exponent - (37 - position), (uint32_t)significand);
    word[3] = ((both - 16 * (pixel >> 1)) << 16) | (both - 16 * (pixel & 1));
}

/*
 * all three terms share one exponent and yp = xp - 1, so
 * N = MA * xp + sB * MB * yp + sC * 16 * MC has a solution for MB in every
 * residue class modulo xp. The search draws C, the sign of B and xp, then
 * picks MB in its class and takes MA from the rest.
 */
static int high_sum_quad(random_source *source, uint32_t *word, unsigned pixel, uint64_t magnitude)
{
    int64_t n = (int64_t)(magnitude >> 10);
    int64_t xp_high = 65535 + 16 * (int64_t)(pixel & 1);
    int64_t yp_high = 65535 + 16 * (int64_t)(pixel >> 1);
    int exponent = exponent_for(source, leading_one(magnitude));
    uint32_t sign = bits(source, 1);
    unsigned attempt;

    if (xp_high > yp_high + 1)
        xp_high = yp_high + 1;

    for (attempt = 0; attempt < 1000000; attempt++) {
        int64_t mc = 0;
        int64_t c_sign = below(source, 2) ? 1 : -1;
        int64_t b_sign = below(source, 2) ? 1 : -1;
        int64_t t;
        int64_t xp;
        int64_t yp;
        int64_t residue;
        int64_t mb_low;
        int64_t mb_high;
        int64_t first;
        int64_t last;
        int64_t mb;
        int64_t ma;

        if (below(source, 3))
            mc = SIGNIFICAND_LOW + (int64_t)bits(source, 23);
        t = n - c_sign * 16 * mc;

        if (b_sign > 0) {
            int64_t pair = t / xp_high + 1;

            if (pair < SIGNIFICAND_HIGH)
                pair = SIGNIFICAND_HIGH;
            if (pair >= 2 * SIGNIFICAND_HIGH)
                continue;
            pair += (int64_t)below(source, (uint32_t)(2 * SIGNIFICAND_HIGH - pair));
            xp = t / pair;
        } else {
            int64_t least = (t < 0 ? -t : t) / SIGNIFICAND_LOW + 2;

            xp = least + (int64_t)below(source, 65536);
        }
        if (xp < 17 || xp > xp_high)
            continue;
        yp = xp - 1;

        /* MA in range bounds MB from both sides */
        if (b_sign > 0) {
            mb_low = (t - SIGNIFICAND_HIGH * xp) / yp + 1;
            mb_high = (t - SIGNIFICAND_LOW * xp) / yp;
        } else {
            mb_low = (SIGNIFICAND_LOW * xp - t + yp - 1) / yp;
            mb_high = (SIGNIFICAND_HIGH * xp - t) / yp;
        }
        if (mb_low < SIGNIFICAND_LOW)
            mb_low = SIGNIFICAND_LOW;
        if (mb_high > SIGNIFICAND_HIGH - 1)
            mb_high = SIGNIFICAND_HIGH - 1;

        residue = ((-b_sign * t) % xp + xp) % xp;
        first = mb_low + ((residue - mb_low) % xp + xp) % xp;
        if (first > mb_high)
            continue;
        last = first + (mb_high - first) / xp * xp;
        mb = first + (int64_t)below(source, (uint32_t)((last - first) / xp + 1)) * xp;
        ma = (t - b_sign * mb * yp) / xp;
        if (ma < SIGNIFICAND_LOW || ma >= SIGNIFICAND_HIGH || ma * xp + b_sign * mb * yp != t)
            continue;

        word[0] = make_float(sign, exponent, (uint32_t)ma);
        word[1] = make_float(sign ^ (b_sign < 0), exponent, (uint32_t)mb);
        word[2] = mc ? make_float(sign ^ (c_sign < 0), exponent, (uint32_t)mc) : sign << 31;
        word[3] = ((uint32_t)(yp - 16 * (pixel >> 1)) << 16) | (uint32_t)(xp - 16 * (pixel & 1));
        return 0;
    }
    return 1;
}

static void set_normalize(random_source *source, sfu_warp *warp, unsigned number)
{
    unsigned quad;

    warp->code = SFU_OP_IPA;
    warp->mask = 0xffffffffu;
    for (quad = 0; quad < 8; quad++) {
        uint32_t *word = &warp->data[4 * quad];
        unsigned pixel;
        uint64_t magnitude;

        /* the last warps hold three equal terms of one sign at the largest x and y */
        if (number >= NORMALIZE_TARGET_WARPS) {
            uint32_t sign = number & 1;
            int exponent = 20 + (int)below(source, 180);

            word[0] = make_float(sign, exponent, 0x7fffff);
            word[1] = make_float(sign, exponent, 0x7fffff);
            word[2] = make_float(sign, exponent, 0x7fffff);
            word[3] = 0xffffffffu;
            continue;
        }

        magnitude = normalize_target(number, quad, &pixel);
        if (leading_one(magnitude) < 34)
            low_sum_quad(source, word, pixel, magnitude);
        else if (high_sum_quad(source, word, pixel, magnitude))
            memset(word, 0, 4 * sizeof *word);
    }
}

/* each quad reaches its target, and the whole set reaches every position in every lane */
static int check_normalize(const sfu_warp *warp, unsigned number, uint64_t reached[SFU_LANES])
{
    unsigned quad;
    unsigned pixel;

    for (quad = 0; quad < 8; quad++) {
        const uint32_t *word = &warp->data[4 * quad];
        unsigned target_pixel = 0;
        uint64_t target = 0;

        if (number < NORMALIZE_TARGET_WARPS)
            target = normalize_target(number, quad, &target_pixel);

        for (pixel = 0; pixel < 4; pixel++) {
            sfu_pixel_trace trace;
            int position;

            sfu_pixel(word[0], word[1], word[2], word[3], pixel, &trace);
            position = leading_one(trace.value.magnitude);
            if (trace.special == SFU_SPECIAL_NONE && position >= 0)
                reached[4 * quad + pixel] |= UINT64_C(1) << position;

            if (number >= NORMALIZE_TARGET_WARPS ? position != NORMALIZE_TOP
                : pixel == target_pixel && (trace.value.magnitude != target
                                            || position != leading_one(target)
                                            || trace.special != SFU_SPECIAL_NONE)) {
                fprintf(stderr, "normalize: warp %u quad %u pixel %u has |S| %llx, intended %llx\n", number, quad,
                        pixel, (unsigned long long)trace.value.magnitude, (unsigned long long)target);
                return 1;
            }
        }
    }
    return 0;
}

typedef struct {
    const char *name;
    unsigned count;
    uint64_t seed;
    void (*fill)(random_source *, sfu_warp *, unsigned);
} warp_set;

static const warp_set sets[] = {
    {"ipa", 320, 0x9e3779b97f4a7c15u, set_ipa},
    {"sfu", 360, 0xd1b54a32d192ed03u, set_sfu},
    {"mixed", 300, 0x8cb92ba72f3d8dd7u, set_mixed},
    {"special", 350, 0xa0761d6478bd642fu, set_special},
    {"masks", 256, 0xe7037ed1a0b428dbu, set_masks},
    {"reserved", 45, 0x8ebc6af09c88c6e3u, set_reserved},
    {"update", 200, 0x589965cc75374cc3u, set_update},
    {"normalize", NORMALIZE_WARPS, 0x94d049bb133111ebu, set_normalize},
};

/* output */

static void put_words(FILE *file, const uint32_t *word)
{
    int lane;

    for (lane = SFU_LANES - 1; lane >= 0; lane--)
        fprintf(file, "%08x", word[lane]);
}

static int write_set(const warp_set *set, const char *directory, const sfu_table *table, const sfu_table *alternate)
{
    random_source source;
    char path[4096];
    FILE *file;
    unsigned number;
    unsigned lane;
    uint64_t reached[SFU_LANES] = {0};
    int digit;

    source.state = set->seed;
    snprintf(path, sizeof path, "%s/warps_%s.hex", directory, set->name);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }

    for (number = 0; number < set->count; number++) {
        sfu_warp warp;
        uint32_t expect[SFU_LANES];
        uint32_t expect_alternate[SFU_LANES];

        memset(&warp, 0, sizeof warp);
        set->fill(&source, &warp, number);
        warp.tag = bits(&source, 8);
        sfu_warp_eval(&warp, table, expect);
        sfu_warp_eval(&warp, alternate, expect_alternate);

        if (set->fill == set_update) {
            for (lane = 0; lane < SFU_LANES; lane++) {
                if (((warp.mask >> lane) & 1) && expect[lane] == expect_alternate[lane]) {
                    fprintf(stderr, "%s: warp %u lane %u does not change with the table\n", set->name, number, lane);
                    fclose(file);
                    return 1;
                }
            }
        }

        if (set->fill == set_normalize && check_normalize(&warp, number, reached)) {
            fclose(file);
            return 1;
        }

        fprintf(file, "%x%02x%08x", warp.code, warp.tag, warp.mask);
        put_words(file, warp.data);
        put_words(file, expect);
        put_words(file, expect_alternate);
        fputc('\n', file);
    }

    for (lane = 0; set->fill == set_normalize && lane < SFU_LANES; lane++) {
        if (reached[lane] != (UINT64_C(1) << (NORMALIZE_TOP + 1)) - 1) {
            fprintf(stderr, "normalize: lane %u reaches the positions %llx only\n", lane,
                    (unsigned long long)reached[lane]);
            fclose(file);
            return 1;
        }
    }

    /* the terminator is code 15 with every result 0xffffffff, which no warp can give */
    for (digit = 0; digit < DIGITS; digit++)
        fputc('f', file);
    fputc('\n', file);
    return fclose(file) != 0;
}

int main(int argc, char **argv)
{
    sfu_table table;
    sfu_table alternate;
    unsigned k;
    int failed = 0;

    if (argc != 2) {
        fprintf(stderr, "usage: %s output_directory\n", argv[0]);
        return 2;
    }

    sfu_table_build(&table);
    sfu_table_build_alternate(&alternate);
    for (k = 0; k < sizeof sets / sizeof sets[0]; k++)
        failed |= write_set(&sets[k], argv[1], &table, &alternate);
    return failed;
}
