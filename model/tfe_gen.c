/* Writes the TFE test cases: tfe_gen LANES DIRECTORY [CASE...] */
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tfe_stim.h"

#define FAST 8

static int lanes;
static const char *root;

struct air {
    int index;
    double delay;
    double doppler;
};

static double uniform_between(uint64_t *state, double low, double high)
{
    return low + (high - low) * ((stim_random(state) >> 11) * (1.0 / 9007199254740992.0));
}

/* Replica and user write for each user, one after another from sample "at" */
static int configure(struct stim *stim, const struct air *air, const int *id, int count, int at,
                     int delay_error, double freq_error)
{
    for (int u = 0; u < count; u++) {
        stim_replica(stim, at, 1, air[u].index);
        stim_user_write(stim, at, 1, id[u], 1, stim_delay_word(air[u].delay) + delay_error,
                        stim_freq_word(air[u].doppler + freq_error), 0);
    }
    return at;
}

static int finish(struct stim *stim, const char *name, const char *description)
{
    char directory[1024];
    int errors = stim_build(stim);
    int count;
    const struct tfe_job_note *jobs = tfe_model_jobs(stim_model(stim), &count);
    int records = 0, valid = 0, clipped = 0;

    for (int j = 0; j < count; j++) {
        if (jobs[j].kind == TFE_JOB_DMRS2) {
            records++;
            valid += jobs[j].errors.freq_valid;
            clipped += jobs[j].grid.clipped;
        }
    }
    fprintf(stderr, "%s: %d jobs, %d DMRS records (%d frequency valid, %d clipped), %d model errors\n",
            name, count, records, valid, clipped, errors);
    if (errors)
        return 1;
    snprintf(directory, sizeof directory, "%s/%s", root, name);
    return stim_write(stim, directory, description);
}

/* 64 users, three slots, one PRACH request, throughput read at the end */
static int workload(void)
{
    struct stim *stim = stim_new(lanes, 101);
    uint64_t state = 101;
    struct air air[64];
    int id[64];
    int setup, slot[3][3], prach = 0;
    int result;

    for (int u = 0; u < 64; u++) {
        id[u] = u;
        air[u].delay = uniform_between(&state, 0.5, 5.0);
        air[u].doppler = uniform_between(&state, -12000.0, 12000.0);
        air[u].index = stim_user(stim, u, air[u].delay, air[u].doppler, 250.0);
    }

    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    for (int k = 0; k < 3; k++) {
        if (k == 2) {
            prach = stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
            stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
        }
        slot[k][0] = stim_symbol(stim, k == 0 ? TFE_MARKER_DMRS1_LONG : TFE_MARKER_DMRS1, k == 0 ? 44 : 36, 72);
        slot[k][1] = stim_symbol(stim, k == 1 ? TFE_MARKER_DMRS2_LONG : TFE_MARKER_DMRS2, k == 1 ? 44 : 36, 72);
        slot[k][2] = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    }

    configure(stim, air, id, 64, stim_start(stim, setup), 6, 150.0);
    stim_gains(stim, stim_start(stim, setup) + 500, 1, 128, 16, 128, 16);

    /* user 63 is found again by a PRACH preamble */
    {
        int offset = 200 + (int)floor(air[63].delay);
        int w0 = 4 * offset - 8;
        stim_preamble(stim, air[63].index, prach, 200);
        stim_prach(stim, stim_start(stim, slot[1][2]) + 300, 1, 63, 3, w0, -64 * 200,
                   stim_freq_word(air[63].doppler), 0);
    }

    stim_read(stim, stim_samples(stim) - 1, 4000, 0, 5, TFE_BEAT_DONT_CARE);
    stim_read(stim, stim_samples(stim) - 1, 4000, 0, 6, TFE_BEAT_DONT_CARE);

    result = finish(stim, "workload",
                    "Sustained workload: 64 active users, first and second DMRS in three slots\n"
                    "(44-sample prefix on slot 0's first and slot 1's second DMRS), one PRACH\n"
                    "request of 3 passes that seeds user 63 again, then reads of targets 5 and 6\n"
                    "(data don't care). Egress always ready.\n");
    stim_free(stim);
    return result;
}

/* 16 users over two slots for egress back-pressure runs */
static int egress(void)
{
    struct stim *stim = stim_new(lanes, 202);
    uint64_t state = 202;
    struct air air[16];
    int id[16];
    int setup, result;

    for (int u = 0; u < 16; u++) {
        id[u] = 4 * u + 1;
        air[u].delay = uniform_between(&state, -1.0, 4.0);
        air[u].doppler = uniform_between(&state, -8000.0, 8000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 500.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    for (int k = 0; k < 2; k++) {
        stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
        stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    }
    configure(stim, air, id, 16, stim_start(stim, setup), -10, 120.0);
    for (int u = 0; u < 4; u++)
        stim_read(stim, stim_samples(stim) - 1, 60000, id[u], 3, 0);
    stim_read(stim, stim_samples(stim) - 1, 60000, id[5], 4, 0);
    stim_read(stim, stim_samples(stim) - 1, 60000, 0, 7, 0);
    stim_read(stim, stim_samples(stim) - 1, 60000, 0, 5, 0);

    result = finish(stim, "egress",
                    "Egress: 16 users (4u + 1) over two slots, 32 updates and records, replies of\n"
                    "the configuration and of reads after a 60,000-cycle pause. Meant for random\n"
                    "and single-cycle ready patterns on both egress ports; the pause leaves time\n"
                    "for any pattern that still moves a beat every 1,000 cycles.\n");
    stim_free(stim);
    return result;
}

struct entry {
    const char *name;
    int (*make)(void);
};

static const struct entry cases[] = {
    {"workload", workload},
    {"egress", egress},
};

int main(int argc, char **argv)
{
    int failed = 0;

    if (argc < 3) {
        fprintf(stderr, "usage: %s LANES DIRECTORY [CASE...]\n", argv[0]);
        return 2;
    }
    lanes = atoi(argv[1]);
    root = argv[2];
    if (lanes < TFE_LANES_MIN || lanes > TFE_LANES_MAX) {
        fprintf(stderr, "LANES %d outside %d to %d\n", lanes, TFE_LANES_MIN, TFE_LANES_MAX);
        return 2;
    }

    for (size_t c = 0; c < sizeof cases / sizeof cases[0]; c++) {
        int wanted = argc == 3;
        for (int a = 3; a < argc; a++)
            if (strcmp(argv[a], cases[c].name) == 0)
                wanted = 1;
        if (wanted && cases[c].make() != 0) {
            fprintf(stderr, "case %s failed\n", cases[c].name);
            failed++;
        }
    }
    return failed ? 1 : 0;
}
