/* Bit-exact transaction-level model of the TFE */
#ifndef TFE_MODEL_H
#define TFE_MODEL_H

#include <stdint.h>
#include <stdio.h>

#define TFE_USERS 64
#define TFE_BODY 512
#define TFE_WINDOW 518
#define TFE_GUARD 16
#define TFE_CAPTURE_WORDS 1024
#define TFE_PRACH_LENGTH 1024
#define TFE_LANES_MIN 6
#define TFE_LANES_MAX 12
#define TFE_SAMPLE_CYCLES 72
#define TFE_PI 3.14159265358979323846
#ifndef TFE_EARLY_LATE_SCALE
#define TFE_EARLY_LATE_SCALE 64
#endif

/* Ingress tuser codes */
#define TFE_MARKER_NONE 0
#define TFE_MARKER_SKIP 1
#define TFE_MARKER_DMRS1 2
#define TFE_MARKER_DMRS1_LONG 3
#define TFE_MARKER_DMRS2 4
#define TFE_MARKER_DMRS2_LONG 5
#define TFE_MARKER_PRACH 6

/* Packet commands */
#define TFE_CMD_REPLICA 1
#define TFE_CMD_USER 2
#define TFE_CMD_GAINS 3
#define TFE_CMD_PRACH 4
#define TFE_CMD_READ 5

#define TFE_STATUS_DONE 0
#define TFE_STATUS_REJECTED 1
#define TFE_STATUS_FORMAT 2

#define TFE_DEFAULT_GAINS 0x10801080u

/* Build identification, read at target 8 */
#define TFE_ID_FORMAT 1
#define TFE_ID_BASE_REVISION 0x23
#define TFE_ID_METAL_REVISION 0

/* Job kinds */
#define TFE_JOB_DMRS1 1
#define TFE_JOB_DMRS2 2
#define TFE_JOB_PRACH 3

/* Faults that the model tests switch on to show that each test can fail */
enum tfe_fault {
    TFE_FAULT_NONE = 0,
    TFE_FAULT_GRID,      /* grid starts at the integer delay */
    TFE_FAULT_NCO,       /* start phase ignores the samples since the stamp */
    TFE_FAULT_RHU,       /* rounds half away from zero */
    TFE_FAULT_SAT,       /* interpolator outputs wrap instead of saturating */
    TFE_FAULT_CORDIC,    /* third quadrant taken as the second */
    TFE_FAULT_CLAMP,     /* early-late pair held on the centre lane */
    TFE_FAULT_ID         /* build identification of release 1.3 */
};
extern int tfe_fault;

/* Arithmetic functions */
int64_t tfe_rhu(int64_t x, int s);
int64_t tfe_sat(int64_t x, int bits);
int tfe_bitlength(uint64_t x);
void tfe_sincos(uint32_t phi, int *sine, int *cosine);
int tfe_sine_table(int i);
int32_t tfe_cordic(int64_t zi, int64_t zq);

/* State word */
struct tfe_state {
    uint32_t phase;
    uint32_t stamp;
    int32_t freq;
    int32_t delay;      /* 16 bits */
    int32_t acc_t;      /* 24 bits */
    int32_t acc_f;
    int32_t prompt_i;   /* 30 bits */
    int32_t prompt_q;
    int cp_long;
};
void tfe_state_pack(const struct tfe_state *state, uint64_t word[4]);
void tfe_state_unpack(const uint64_t word[4], struct tfe_state *state);

/* Grid of one DMRS job or PRACH pass */
struct tfe_grid {
    int h0;
    int n0;
    int p0;
    int a0;
    int clipped;
};
void tfe_dmrs_grid(int lanes, int delay, int cp, struct tfe_grid *grid);
void tfe_prach_grid(int h0, struct tfe_grid *grid);

/* Correlation of one window against a replica */
struct tfe_lanes {
    int lanes;
    int64_t ci[TFE_LANES_MAX];
    int64_t cq[TFE_LANES_MAX];
    uint64_t power[TFE_LANES_MAX];
    int peak;
};
void tfe_derotate(const uint32_t *capture, int a0, uint32_t phi0, int32_t freq,
                  int16_t yi[TFE_WINDOW], int16_t yq[TFE_WINDOW]);
int16_t tfe_interpolate(int p, const int16_t *y);
void tfe_correlate(int lanes, const uint32_t *capture, const struct tfe_grid *grid,
                   uint32_t phi0, int32_t freq, const uint8_t replica[TFE_BODY],
                   struct tfe_lanes *out);

/* Discriminator and loop filter of one second-DMRS job */
struct tfe_errors {
    uint64_t early;
    uint64_t late;
    int kc;
    int delta;
    int32_t e_t;
    int32_t dphi;
    uint32_t dn;
    int freq_valid;
    int32_t e_f;
    int quality;
};
int tfe_delta(uint64_t early, uint64_t late);
int32_t tfe_frequency_error(int64_t ai, int64_t aq, int64_t bi, int64_t bq, uint32_t dn,
                            int32_t *dphi);
void tfe_loop_filter(struct tfe_state *state, uint32_t gains, int32_t e_t, int32_t e_f,
                     int freq_valid);

/* Ingress beat, one line of stim.hex */
struct tfe_beat {
    uint32_t data;
    unsigned tuser;
    unsigned last;
    unsigned reset;
    unsigned idle;
    unsigned repeat;    /* further copies of a sample beat, back to back */
    unsigned flags;     /* generator notes, not part of the file */
};
#define TFE_REPEAT_MAX 255u
#define TFE_BEAT_DONT_CARE 1u   /* the reply's data word is timing dependent */
#define TFE_BEAT_RACE 2u        /* the write may meet the user's job in flight */

uint64_t tfe_beat_encode(const struct tfe_beat *beat);
void tfe_beat_decode(uint64_t line, struct tfe_beat *beat);

/* Expected output line */
struct tfe_output {
    uint64_t data;
    unsigned tuser;
    unsigned tlast;
    unsigned dont_care;
    unsigned marker;
    unsigned alternative;  /* 0, 1 for A, 2 for B */
    unsigned point;
};

struct tfe_output_list {
    struct tfe_output *line;
    int count;
    int size;
};

/* Job summary for tests and case notes */
struct tfe_job_note {
    int kind;
    int user;
    uint32_t stamp;
    int cp;
    struct tfe_grid grid;
    int peak;
    int kc;
    struct tfe_errors errors;
    struct tfe_state before;
    struct tfe_state after;
    int best_h;
    int64_t prompt_i;
    int64_t prompt_q;
};

struct tfe_model;

struct tfe_model *tfe_model_new(int lanes);
void tfe_model_free(struct tfe_model *model);
int tfe_model_beat(struct tfe_model *model, const struct tfe_beat *beat);
int tfe_model_finish(struct tfe_model *model);
const struct tfe_output_list *tfe_model_updates(const struct tfe_model *model);
const struct tfe_output_list *tfe_model_results(const struct tfe_model *model);
int tfe_model_errors(const struct tfe_model *model);
void tfe_model_log(struct tfe_model *model, FILE *log);
const struct tfe_job_note *tfe_model_jobs(const struct tfe_model *model, int *count);
const struct tfe_state *tfe_model_state(const struct tfe_model *model, int user);
uint64_t tfe_model_cycle(const struct tfe_model *model);
int tfe_model_dropped(const struct tfe_model *model);

#endif
