#ifndef SFU_MODEL_H
#define SFU_MODEL_H

#include <stdint.h>

#define SFU_OP_RCP 0
#define SFU_OP_RSQ 1
#define SFU_OP_LOG2 2
#define SFU_OP_EXP2 3
#define SFU_OP_SIN 4
#define SFU_OP_COS 5
#define SFU_OP_IPA 8

#define SFU_SPECIAL_NONE 0
#define SFU_SPECIAL_ZERO 1
#define SFU_SPECIAL_INF 2
#define SFU_SPECIAL_NAN 3

#define SFU_CANONICAL_NAN 0x7fc00000u

#define SFU_SETS 512
#define SFU_WORDS 256
#define SFU_LANES 32

#define SFU_SET_RCP 0
#define SFU_SET_RSQ 128
#define SFU_SET_RSQ_EVEN 192
#define SFU_SET_LOG2 256
#define SFU_SET_EXP2 384
#define SFU_SET_SIN 448

#define SFU_ALTERNATE_WORD 0x10
#define SFU_ALTERNATE_STEP (1 << 20)

/* sets hold c0 in bits 63 to 36, c1 in 35 to 15 and c2 in 14 to 0 */
typedef struct {
    uint64_t set[SFU_SETS];
} sfu_table;

typedef struct {
    int64_t c0;
    int64_t c1;
    int64_t c2;
} sfu_coef;

typedef struct {
    int negative;
    uint64_t magnitude;
    int exponent;
} sfu_value;

typedef struct {
    unsigned index;
    unsigned dx;
    int k;
    int sign;
    int special;
    int log_flag;
    uint32_t argument;
    sfu_coef coef;
    int64_t sq;
    int64_t p_raw;
    int64_t p;
    int64_t f;
    sfu_value value;
    uint32_t result;
} sfu_lane_trace;

typedef struct {
    uint32_t xp;
    uint32_t yp;
    int special;
    int sign;
    uint64_t term[3];
    int term_exponent[3];
    int term_negative[3];
    int emax;
    int64_t aligned[3];
    int64_t s;
    sfu_value value;
    uint32_t result;
} sfu_pixel_trace;

typedef struct {
    unsigned code;
    unsigned tag;
    uint32_t mask;
    uint32_t data[SFU_LANES];
} sfu_warp;

sfu_coef sfu_coef_unpack(uint64_t set);
uint64_t sfu_coef_pack(sfu_coef coef);
void sfu_table_build(sfu_table *table);
void sfu_table_build_alternate(sfu_table *table);
int sfu_table_write(const sfu_table *table, const char *path);
int sfu_table_read(sfu_table *table, const char *path);

uint32_t sfu_round(sfu_value value);
uint32_t sfu_special_result(int special, int sign);

void sfu_decode(unsigned code, uint32_t operand, sfu_lane_trace *trace);
uint32_t sfu_lane(unsigned code, uint32_t operand, const sfu_table *table, sfu_lane_trace *trace);
uint32_t sfu_tile_in_data(const sfu_lane_trace *trace);

uint32_t sfu_pixel(uint32_t a, uint32_t b, uint32_t c, uint32_t xy, unsigned pixel, sfu_pixel_trace *trace);

void sfu_warp_eval(const sfu_warp *warp, const sfu_table *table, uint32_t result[SFU_LANES]);

#endif
