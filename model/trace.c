#include "sfu_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static const char *const names[16] = {"rcp", "rsq", "log2", "exp2", "sin", "cos", NULL, NULL, "ipa"};
static const char *const special_names[4] = {"normal", "zero", "infinity", "nan"};

static int parse_code(const char *text)
{
    char *end;
    long code;
    int k;

    for (k = 0; k < 16; k++)
        if (names[k] && strcmp(text, names[k]) == 0)
            return k;
    code = strtol(text, &end, 0);
    if (*end || code < 0 || code > 15)
        return -1;
    return (int)code;
}

static uint32_t parse_word(const char *text)
{
    return (uint32_t)strtoul(text, NULL, 16);
}

static void print_value(const sfu_value *value)
{
    printf("F        %llx\n", (unsigned long long)value->magnitude);
    printf("F sign   %d\n", value->negative);
    printf("X        %d\n", value->exponent);
}

static void trace_lane(unsigned code, uint32_t operand, const sfu_table *table)
{
    sfu_lane_trace trace;

    sfu_lane(code, operand, table, &trace);
    printf("operand  %08x\n", operand);
    printf("special  %d (%s)\n", trace.special, special_names[trace.special]);
    printf("index    %u (word %02x, half %u)\n", trace.index, trace.index >> 1, trace.index & 1);
    printf("dx       %05x\n", trace.dx);
    printf("K        %d\n", trace.k);
    printf("sign     %d\n", trace.sign);
    printf("log      %d\n", trace.log_flag);
    if (code == SFU_OP_EXP2)
        printf("Xs       %08x\n", trace.argument);
    if (code == SFU_OP_SIN || code == SFU_OP_COS)
        printf("R        %07x\n", trace.argument);
    printf("in_data  %08x\n", sfu_tile_in_data(&trace));
    printf("set      %016llx\n", (unsigned long long)table->set[trace.index]);
    printf("c0       %lld\n", (long long)trace.coef.c0);
    printf("c1       %lld\n", (long long)trace.coef.c1);
    printf("c2       %lld\n", (long long)trace.coef.c2);
    printf("sq       %05llx\n", (long long)trace.sq);
    printf("P        %lld\n", (long long)trace.p_raw);
    printf("f        %08llx\n", (long long)trace.f);
    print_value(&trace.value);
    printf("result   %08x\n", trace.result);
}

static void trace_pixel(uint32_t a, uint32_t b, uint32_t c, uint32_t xy, unsigned pixel)
{
    static const char *const term_names[3] = {"TA", "TB", "TC"};
    sfu_pixel_trace trace;
    int k;

    sfu_pixel(a, b, c, xy, pixel, &trace);
    printf("xp       %05x\n", trace.xp);
    printf("yp       %05x\n", trace.yp);
    printf("special  %d (%s)\n", trace.special, special_names[trace.special]);
    for (k = 0; k < 3; k++)
        printf("%s       %011llx  E %3d  sign %d  aligned %014llx\n", term_names[k],
               (unsigned long long)trace.term[k], trace.term_exponent[k], trace.term_negative[k],
               (unsigned long long)trace.aligned[k]);
    printf("Emax     %d\n", trace.emax);
    printf("S        %lld\n", (long long)trace.s);
    print_value(&trace.value);
    printf("result   %08x\n", trace.result);
}

int main(int argc, char **argv)
{
    sfu_table table;
    int code = argc > 1 ? parse_code(argv[1]) : -1;

    if (code == SFU_OP_IPA && argc == 7) {
        trace_pixel(parse_word(argv[2]), parse_word(argv[3]), parse_word(argv[4]), parse_word(argv[5]),
                    (unsigned)strtoul(argv[6], NULL, 0) & 3);
        return 0;
    }
    if (code >= 0 && code != SFU_OP_IPA && (argc == 3 || argc == 4)) {
        if (argc == 4 && sfu_table_read(&table, argv[3]) != 0) {
            fprintf(stderr, "cannot read table %s\n", argv[3]);
            return 1;
        }
        if (argc == 3)
            sfu_table_build(&table);
        trace_lane((unsigned)code, parse_word(argv[2]), &table);
        return 0;
    }

    fprintf(stderr, "usage: %s rcp|rsq|log2|exp2|sin|cos|CODE OPERAND [TABLE.hex]\n", argv[0]);
    fprintf(stderr, "       %s ipa A B C XY PIXEL\n", argv[0]);
    return 2;
}
