#include "sfu_model.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define C0_BITS 28
#define C1_BITS 21
#define C2_BITS 15
#define DX_BITS 17
#define F_LIMIT ((INT64_C(1) << 30) - 1)

static int64_t sign_extend(uint64_t value, int bits)
{
    uint64_t sign_bit = UINT64_C(1) << (bits - 1);
    uint64_t field = value & ((sign_bit << 1) - 1);

    return (int64_t)(field ^ sign_bit) - (int64_t)sign_bit;
}

static int64_t shift_right_floor(int64_t value, int amount)
{
    if (value >= 0)
        return value >> amount;
    return -((-value + (INT64_C(1) << amount) - 1) >> amount);
}

sfu_coef sfu_coef_unpack(uint64_t set)
{
    sfu_coef coef;

    coef.c0 = (int64_t)(set >> 36);
    coef.c1 = sign_extend(set >> 15, C1_BITS);
    coef.c2 = sign_extend(set, C2_BITS);
    return coef;
}

uint64_t sfu_coef_pack(sfu_coef coef)
{
    uint64_t c0 = (uint64_t)coef.c0 & ((UINT64_C(1) << C0_BITS) - 1);
    uint64_t c1 = (uint64_t)coef.c1 & ((UINT64_C(1) << C1_BITS) - 1);
    uint64_t c2 = (uint64_t)coef.c2 & ((UINT64_C(1) << C2_BITS) - 1);

    return (c0 << 36) | (c1 << 15) | c2;
}

/* table generation */

static double set_function(unsigned set, double u)
{
    double pi = acos(-1.0);

    if (set < SFU_SET_RSQ)
        return 1.0 / (1.0 + (set + u) / 128.0);
    if (set < SFU_SET_RSQ_EVEN)
        return 1.0 / sqrt(1.0 + (set - SFU_SET_RSQ + u) / 64.0);
    if (set < SFU_SET_LOG2)
        return 1.0 / sqrt(2.0 * (1.0 + (set - SFU_SET_RSQ_EVEN + u) / 64.0));
    if (set < SFU_SET_EXP2)
        return log2(1.0 + (set - SFU_SET_LOG2 + u) / 128.0);
    if (set < SFU_SET_SIN)
        return exp2((set - SFU_SET_EXP2 + u) / 64.0);
    return sin(pi * (set - SFU_SET_SIN + u) / 128.0);
}

static int64_t field_round(double value, double scale, int bits, int is_signed)
{
    int64_t low = is_signed ? -(INT64_C(1) << (bits - 1)) : 0;
    int64_t high = is_signed ? (INT64_C(1) << (bits - 1)) - 1 : (INT64_C(1) << bits) - 1;
    int64_t rounded = llround(value * scale);

    /* the sine's first fit has c0 just below zero, so it takes the field's end */
    if (rounded < low)
        return low;
    if (rounded > high)
        return high;
    return rounded;
}

void sfu_table_build(sfu_table *table)
{
    static const unsigned first_sets[] = {SFU_SET_RCP, SFU_SET_RSQ, SFU_SET_LOG2, SFU_SET_EXP2, SFU_SET_SIN};
    double pi = acos(-1.0);
    double node[3];
    unsigned set;
    unsigned k;

    for (k = 0; k < 3; k++)
        node[k] = 0.5 - 0.5 * cos((2 * k + 1) * pi / 6.0);

    for (set = 0; set < SFU_SETS; set++) {
        double g0 = set_function(set, node[0]);
        double g1 = set_function(set, node[1]);
        double g2 = set_function(set, node[2]);
        double slope01 = (g1 - g0) / (node[1] - node[0]);
        double slope12 = (g2 - g1) / (node[2] - node[1]);
        double a2 = (slope12 - slope01) / (node[2] - node[0]);
        double a1 = slope01 - a2 * (node[0] + node[1]);
        double a0 = g0 - a1 * node[0] - a2 * node[0] * node[0];
        sfu_coef coef;

        coef.c0 = field_round(a0, 0x1p27, C0_BITS, 0);
        coef.c1 = field_round(a1, 0x1p25, C1_BITS, 1);
        coef.c2 = field_round(a2, 0x1p25, C2_BITS, 1);
        table->set[set] = sfu_coef_pack(coef);
    }

    /* pin each function's start so that rcp, rsq, exp2 of 1 and log2, sin of 0 are exact */
    for (k = 0; k < sizeof first_sets / sizeof first_sets[0]; k++) {
        sfu_coef coef = sfu_coef_unpack(table->set[first_sets[k]]);

        coef.c0 = field_round(set_function(first_sets[k], 0.0), 0x1p27, C0_BITS, 0);
        table->set[first_sets[k]] = sfu_coef_pack(coef);
    }
}

void sfu_table_build_alternate(sfu_table *table)
{
    unsigned set;

    sfu_table_build(table);
    for (set = 2 * SFU_ALTERNATE_WORD; set < 2 * SFU_ALTERNATE_WORD + 2; set++) {
        sfu_coef coef = sfu_coef_unpack(table->set[set]);

        coef.c0 += SFU_ALTERNATE_STEP;
        table->set[set] = sfu_coef_pack(coef);
    }
}

int sfu_table_write(const sfu_table *table, const char *path)
{
    FILE *file = fopen(path, "w");
    unsigned address;

    if (!file)
        return -1;
    for (address = 0; address < SFU_WORDS; address++)
        fprintf(file, "%016llx%016llx\n", (unsigned long long)table->set[2 * address + 1],
                (unsigned long long)table->set[2 * address]);
    return fclose(file);
}

int sfu_table_read(sfu_table *table, const char *path)
{
    FILE *file = fopen(path, "r");
    char line[80];
    unsigned address = 0;

    if (!file)
        return -1;
    while (address < SFU_WORDS && fgets(line, sizeof line, file)) {
        char high[17];
        char low[17];

        if (strlen(line) < 32)
            break;
        memcpy(high, line, 16);
        memcpy(low, line + 16, 16);
        high[16] = 0;
        low[16] = 0;
        table->set[2 * address + 1] = strtoull(high, NULL, 16);
        table->set[2 * address] = strtoull(low, NULL, 16);
        address++;
    }
    fclose(file);
    return address == SFU_WORDS ? 0 : -1;
}

/* rounding and range */

uint32_t sfu_round(sfu_value value)
{
    uint32_t sign = value.negative ? 0x80000000u : 0;
    uint64_t magnitude = value.magnitude;
    uint32_t fraction;
    int leading = 63;
    int exponent;

    if (magnitude == 0)
        return 0;

    while (!((magnitude >> leading) & 1))
        leading--;

    if (leading >= 23)
        fraction = (uint32_t)(magnitude >> (leading - 23)) & 0x7fffff;
    else
        fraction = (uint32_t)(magnitude << (23 - leading)) & 0x7fffff;
    exponent = leading + value.exponent + 127;

    if (leading >= 24 && ((magnitude >> (leading - 24)) & 1)) {
        fraction++;
        if (fraction == 0x800000) {
            fraction = 0;
            exponent++;
        }
    }

    if (exponent >= 255)
        return sign | 0x7f800000u;
    if (exponent <= 0)
        return sign;
    return sign | ((uint32_t)exponent << 23) | fraction;
}

uint32_t sfu_special_result(int special, int sign)
{
    uint32_t sign_bit = sign ? 0x80000000u : 0;

    if (special == SFU_SPECIAL_ZERO)
        return sign_bit;
    if (special == SFU_SPECIAL_INF)
        return sign_bit | 0x7f800000u;
    return SFU_CANONICAL_NAN;
}

/* argument decoding */

static void set_special(sfu_lane_trace *trace, int special, int sign)
{
    trace->special = special;
    trace->sign = sign;
}

void sfu_decode(unsigned code, uint32_t operand, sfu_lane_trace *trace)
{
    int s = (int)(operand >> 31);
    int e = (int)((operand >> 23) & 0xff);
    uint32_t m = operand & 0x7fffff;
    uint32_t significand = 0x800000u | m;
    int is_nan = e == 255 && m != 0;
    int is_inf = e == 255 && m == 0;
    int is_zero = e == 0;

    memset(trace, 0, sizeof *trace);

    switch (code) {
    case SFU_OP_RCP:
        if (is_nan)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else if (is_inf)
            set_special(trace, SFU_SPECIAL_ZERO, s);
        else if (is_zero)
            set_special(trace, SFU_SPECIAL_INF, s);
        else {
            trace->index = SFU_SET_RCP + (m >> 16);
            trace->dx = (m & 0xffff) << 1;
            trace->sign = s;
            trace->k = 127 - e;
        }
        break;

    case SFU_OP_RSQ:
        if (is_nan)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else if (is_zero)
            set_special(trace, SFU_SPECIAL_INF, s);
        else if (s)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else if (is_inf)
            set_special(trace, SFU_SPECIAL_ZERO, 0);
        else {
            trace->index = SFU_SET_RSQ + (e % 2 == 0 ? 64 : 0) + (m >> 17);
            trace->dx = m & 0x1ffff;
            trace->k = (int)-shift_right_floor(e - 127, 1);
        }
        break;

    case SFU_OP_LOG2:
        if (is_nan)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else if (is_zero)
            set_special(trace, SFU_SPECIAL_INF, 1);
        else if (s)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else if (is_inf)
            set_special(trace, SFU_SPECIAL_INF, 0);
        else {
            trace->index = SFU_SET_LOG2 + (m >> 16);
            trace->dx = (m & 0xffff) << 1;
            trace->k = e - 127;
            trace->log_flag = 1;
        }
        break;

    case SFU_OP_EXP2:
        if (is_nan)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else if ((is_inf || e >= 134) && !s)
            set_special(trace, SFU_SPECIAL_INF, 0);
        else if (is_inf || e >= 134)
            set_special(trace, SFU_SPECIAL_ZERO, 0);
        else {
            uint32_t fixed;
            int32_t fixed_signed;

            if (e == 0)
                fixed = 0;
            else if (e >= 127)
                fixed = significand << (e - 127);
            else if (127 - e >= 32)
                fixed = 0;
            else
                fixed = significand >> (127 - e);
            fixed_signed = s ? -(int32_t)fixed : (int32_t)fixed;

            trace->argument = (uint32_t)fixed_signed;
            trace->k = (int)shift_right_floor(fixed_signed, 23);
            trace->index = SFU_SET_EXP2 + (((uint32_t)fixed_signed >> 17) & 0x3f);
            trace->dx = (uint32_t)fixed_signed & 0x1ffff;
        }
        break;

    case SFU_OP_SIN:
    case SFU_OP_COS:
        if (is_nan || is_inf)
            set_special(trace, SFU_SPECIAL_NAN, 0);
        else {
            uint32_t revolution;
            uint32_t quadrant;
            uint32_t within;
            uint32_t position;

            if (e == 0)
                revolution = 0;
            else if (e >= 125)
                revolution = e - 125 >= 25 ? 0 : (uint32_t)(((uint64_t)significand << (e - 125)) & 0x1ffffff);
            else
                revolution = 125 - e >= 24 ? 0 : significand >> (125 - e);
            if (s)
                revolution = (0u - revolution) & 0x1ffffff;
            if (code == SFU_OP_COS)
                revolution = (revolution + 0x800000u) & 0x1ffffff;

            quadrant = revolution >> 23;
            within = revolution & 0x7fffff;
            position = (quadrant & 1) ? (~within & 0x7fffff) : within;

            trace->argument = revolution;
            trace->index = SFU_SET_SIN + (position >> 17);
            trace->dx = position & 0x1ffff;
            trace->sign = (int)(quadrant >> 1);
        }
        break;

    default:
        set_special(trace, SFU_SPECIAL_NAN, 0);
        break;
    }
}

/* polynomial evaluation */

uint32_t sfu_lane(unsigned code, uint32_t operand, const sfu_table *table, sfu_lane_trace *trace)
{
    sfu_lane_trace local;
    int64_t dx;

    if (!trace)
        trace = &local;
    sfu_decode(code, operand, trace);

    dx = trace->dx;
    trace->coef = sfu_coef_unpack(table->set[trace->index]);
    trace->sq = (dx * dx) >> DX_BITS;
    trace->p_raw = trace->coef.c0 * (INT64_C(1) << 15) + trace->coef.c1 * dx + trace->coef.c2 * trace->sq;
    trace->p = trace->p_raw < 0 ? 0 : trace->p_raw;
    trace->f = trace->p >> 13;
    if (trace->f > F_LIMIT)
        trace->f = F_LIMIT;

    if (trace->log_flag) {
        int64_t v = trace->k * (INT64_C(1) << 29) + trace->f;

        trace->value.negative = v < 0;
        trace->value.magnitude = (uint64_t)(v < 0 ? -v : v);
        trace->value.exponent = -29;
    } else {
        trace->value.negative = trace->sign;
        trace->value.magnitude = (uint64_t)trace->f;
        trace->value.exponent = trace->k - 29;
    }

    if (trace->special != SFU_SPECIAL_NONE)
        trace->result = sfu_special_result(trace->special, trace->sign);
    else
        trace->result = sfu_round(trace->value);
    return trace->result;
}

uint32_t sfu_tile_in_data(const sfu_lane_trace *trace)
{
    return (trace->dx & 0x1ffff)
        | ((trace->index & 1) << 17)
        | (((uint32_t)trace->k & 0x3ff) << 18)
        | ((uint32_t)(trace->sign & 1) << 28)
        | ((uint32_t)(trace->special & 3) << 29)
        | ((uint32_t)(trace->log_flag & 1) << 31);
}

/* interpolation */

uint32_t sfu_pixel(uint32_t a, uint32_t b, uint32_t c, uint32_t xy, unsigned pixel, sfu_pixel_trace *trace)
{
    sfu_pixel_trace local;
    uint32_t operand[3];
    uint32_t position[3];
    int any_nan = 0;
    int positive_inf = 0;
    int negative_inf = 0;
    int64_t sum = 0;
    unsigned k;

    if (!trace)
        trace = &local;
    memset(trace, 0, sizeof *trace);

    operand[0] = a;
    operand[1] = b;
    operand[2] = c;
    trace->xp = (xy & 0xffff) + 16 * (pixel & 1);
    trace->yp = (xy >> 16) + 16 * ((pixel >> 1) & 1);
    position[0] = trace->xp;
    position[1] = trace->yp;
    position[2] = 16;

    /* special operands */
    for (k = 0; k < 3; k++) {
        int e = (int)((operand[k] >> 23) & 0xff);
        uint32_t m = operand[k] & 0x7fffff;
        int negative = (int)(operand[k] >> 31);

        if (e == 255 && m != 0)
            any_nan = 1;
        else if (e == 255 && position[k] == 0)
            any_nan = 1;
        else if (e == 255 && negative)
            negative_inf = 1;
        else if (e == 255)
            positive_inf = 1;
    }

    if (any_nan || (positive_inf && negative_inf)) {
        trace->special = SFU_SPECIAL_NAN;
        trace->result = SFU_CANONICAL_NAN;
        return trace->result;
    }
    if (positive_inf || negative_inf) {
        trace->special = SFU_SPECIAL_INF;
        trace->sign = negative_inf;
        trace->result = sfu_special_result(SFU_SPECIAL_INF, negative_inf);
        return trace->result;
    }

    /* terms */
    trace->emax = 0;
    for (k = 0; k < 3; k++) {
        int e = (int)((operand[k] >> 23) & 0xff);
        uint64_t significand = e == 0 ? 0 : (0x800000u | (operand[k] & 0x7fffff));

        trace->term[k] = significand * position[k];
        trace->term_exponent[k] = e;
        trace->term_negative[k] = (int)(operand[k] >> 31);
        if (trace->term[k] != 0 && e > trace->emax)
            trace->emax = e;
    }

    if (trace->emax == 0) {
        trace->special = SFU_SPECIAL_ZERO;
        trace->result = 0;
        return trace->result;
    }

    /* alignment and sum */
    for (k = 0; k < 3; k++) {
        int distance = trace->emax - trace->term_exponent[k];

        if (trace->term[k] == 0 || distance >= 51)
            trace->aligned[k] = 0;
        else
            trace->aligned[k] = (int64_t)((trace->term[k] << 10) >> distance);
        sum += trace->term_negative[k] ? -trace->aligned[k] : trace->aligned[k];
    }
    trace->s = sum;

    trace->value.negative = sum < 0;
    trace->value.magnitude = (uint64_t)(sum < 0 ? -sum : sum);
    trace->value.exponent = trace->emax - 164;
    trace->result = sfu_round(trace->value);
    return trace->result;
}

/* warp */

void sfu_warp_eval(const sfu_warp *warp, const sfu_table *table, uint32_t result[SFU_LANES])
{
    unsigned lane;

    for (lane = 0; lane < SFU_LANES; lane++) {
        unsigned quad = lane / 4;

        if (!((warp->mask >> lane) & 1))
            result[lane] = 0;
        else if (warp->code == SFU_OP_IPA)
            result[lane] = sfu_pixel(warp->data[4 * quad], warp->data[4 * quad + 1], warp->data[4 * quad + 2],
                                     warp->data[4 * quad + 3], lane % 4, NULL);
        else if (warp->code <= SFU_OP_COS)
            result[lane] = sfu_lane(warp->code, warp->data[lane], table, NULL);
        else
            result[lane] = SFU_CANONICAL_NAN;
    }
}
