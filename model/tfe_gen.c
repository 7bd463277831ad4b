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

static int build(struct stim *stim, const char *name)
{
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
    return errors;
}

static int write_case(struct stim *stim, const char *name, const char *description)
{
    char directory[1024];
    snprintf(directory, sizeof directory, "%s/%s", root, name);
    return stim_write(stim, directory, description);
}

static int finish(struct stim *stim, const char *name, const char *description)
{
    if (build(stim, name))
        return 1;
    return write_case(stim, name, description);
}

/* Last sample of the capture that starts at a symbol */
static int full_sample(struct stim *stim, int symbol, int cp)
{
    return stim_start(stim, symbol) + (cp ? cp + TFE_BODY + TFE_GUARD : TFE_PRACH_LENGTH) - 1;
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

/* Configuration packets, format errors and rejects among the samples and jobs */
static int config_traffic(void)
{
    struct stim *stim = stim_new(lanes, 303);
    uint64_t state = 303;
    struct air air[12];
    int id[12];
    int setup, slot[3][4], at, result;
    uint32_t words[8];

    for (int u = 0; u < 12; u++) {
        id[u] = 5 * u + 3;
        air[u].delay = uniform_between(&state, 0.0, 4.0);
        air[u].doppler = uniform_between(&state, -9000.0, 9000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 700.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    for (int k = 0; k < 3; k++) {
        slot[k][0] = stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        slot[k][1] = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
        slot[k][2] = stim_symbol(stim, k == 1 ? TFE_MARKER_DMRS2_LONG : TFE_MARKER_DMRS2, k == 1 ? 44 : 36, 72);
        slot[k][3] = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    }

    /* users 0 to 7 loaded with a few idle cycles between words, so packets span several samples */
    stim_spread(stim, 3);
    configure(stim, air, id, 8, stim_start(stim, setup), 12, -90.0);
    stim_gains(stim, stim_start(stim, setup) + 300, 5, 96, 8, 160, 24);
    stim_read(stim, stim_start(stim, setup) + 310, 5, 0, 7, 0);

    /* users 8 to 11: replicas while the first DMRS is captured, activation before it is full */
    stim_spread(stim, 7);
    for (int u = 8; u < 12; u++)
        stim_replica(stim, stim_start(stim, slot[0][0]) + 40 + 60 * (u - 8), 2, air[u].index);
    stim_spread(stim, 0);
    for (int u = 8; u < 12; u++)
        stim_user_write(stim, stim_start(stim, slot[0][0]) + 400 + 4 * u, 9, id[u], 1,
                        stim_delay_word(air[u].delay) - 20, stim_freq_word(air[u].doppler + 70.0), 0);

    /* gains that end in the middle of the second DMRS apply to it */
    stim_gains(stim, stim_start(stim, slot[0][2]) + 270, 33, 200, 30, 64, 4);

    /* gains that end among slot 0's second-DMRS jobs apply from the next capture on */
    at = full_sample(stim, slot[0][2], 36);
    stim_gains(stim, at, 2000, 128, 16, 128, 16);
    stim_read(stim, at, 2020, 0, 7, 0);

    /* status and state reads, away from the users' jobs */
    at = stim_start(stim, slot[0][3]) + 300;
    for (unsigned target = 0; target < 16; target++)
        stim_read(stim, at + (int)target, 3, id[2], target, target == 5 || target == 6 ? TFE_BEAT_DONT_CARE : 0);

    /* format errors: short user write, long gains, commands 0, 6 and 15, a read of 2 beats */
    at = stim_start(stim, slot[1][1]) + 100;
    words[0] = (2u << 28) | (7u << 22) | (1u << 21);
    words[1] = 5;
    stim_packet(stim, at, 2, words, 2, 0);
    words[0] = 3u << 28;
    words[1] = 0x10801080u;
    words[2] = 0x10801080u;
    stim_packet(stim, at + 1, 2, words, 3, 0);
    words[0] = 0u << 28 | (9u << 22);
    stim_packet(stim, at + 2, 2, words, 1, 0);
    words[0] = 6u << 28 | (10u << 22);
    words[1] = 1;
    stim_packet(stim, at + 3, 2, words, 2, 0);
    words[0] = 15u << 28 | (11u << 22);
    stim_packet(stim, at + 4, 2, words, 1, 0);
    words[0] = (5u << 28) | (12u << 22) | 4;
    words[1] = 0;
    stim_packet(stim, at + 5, 2, words, 2, 0);

    /* a lost tlast: the next header is taken as a word, both are answered as one format error */
    words[0] = 3u << 28;
    words[1] = 0x01010101u;
    words[2] = (5u << 28) | (14u << 22) | 7;
    stim_packet(stim, at + 6, 2, words, 3, 0);

    /* PRACH rejects: 0 and 65 passes, first window below sample 1, last window past sample 507 */
    at = stim_start(stim, slot[1][1]) + 200;
    stim_prach(stim, at, 2, 20, 0, 100, 0, 0, 0);
    stim_prach(stim, at + 1, 2, 20, 65, 100, 0, 0, 0);
    stim_prach(stim, at + 2, 2, 20, 4, 3, 0, 0, 0);
    stim_prach(stim, at + 3, 2, 20, 4, 2032 - lanes * 3, 0, 0, 0);

    /* an accepted request, then one that finds it pending */
    stim_prach(stim, at + 4, 2, 20, 4, 2031 - lanes * 3, 0, 0, 0);
    stim_prach(stim, at + 5, 2, 21, 1, 400, 0, 0, 0);

    /* a replica write cut short after 37 words keeps its first nine whole 128-bit words */
    {
        uint32_t part[38];
        const uint8_t *codes = stim_replica_codes(stim, air[11].index);
        part[0] = (1u << 28) | ((uint32_t)id[11] << 22);
        for (int w = 0; w < 37; w++) {
            part[1 + w] = 0;
            for (int i = 0; i < 8; i++)
                part[1 + w] |= (uint32_t)((codes[8 * w + i] ^ 2) & 15) << (4 * i);
        }
        stim_packet(stim, stim_start(stim, slot[1][1]) + 250, 2, part, 38, 0);
    }

    /* user 7 leaves between slots 1 and 2, user 2 is written again between its DMRS of slot 2 */
    stim_user_write(stim, stim_start(stim, slot[1][3]) + 300, 5, id[7], 0, 0, 0, 0);
    stim_user_write(stim, stim_start(stim, slot[2][1]) + 300, 5, id[2], 1,
                    stim_delay_word(air[2].delay), stim_freq_word(air[2].doppler), 0);
    stim_read(stim, stim_start(stim, slot[2][1]) + 310, 5, id[2], 4, 0);

    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 5, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[7], 4, 0);

    result = finish(stim, "config_traffic",
                    "Configuration while samples flow: replica and user writes spread over many\n"
                    "samples, also during captures and jobs of other users; gains that end in the\n"
                    "middle of a second DMRS (they apply to it) and gains that end among its jobs\n"
                    "(they apply from the next capture); reads of all 16 targets; format errors\n"
                    "(wrong lengths, commands 0, 6 and 15, a lost tlast, a replica write cut after\n"
                    "37 words, which keeps its first nine whole 128-bit words with the I signs of\n"
                    "user 58's samples 0 to 287 flipped); PRACH rejects (0 and 65\n"
                    "passes, windows outside the capture, a second request while one is pending);\n"
                    "a user leaving and a user written between its two DMRS (frequency valid 0).\n");
    stim_free(stim);
    return result;
}

/* A PRACH seed between a user's first and second DMRS, and a new user found by PRACH */
static int prach_between(void)
{
    struct stim *stim = stim_new(lanes, 404);
    uint64_t state = 404;
    struct air air[7];
    int id[7] = {2, 5, 11, 17, 23, 30, 40};
    int setup, p0, p1, result;

    for (int u = 0; u < 7; u++) {
        air[u].delay = uniform_between(&state, 0.5, 4.5);
        air[u].doppler = uniform_between(&state, -9000.0, 9000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 800.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    /* slot 0: user 17 found again between its DMRS */
    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    p0 = stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    /* slot 1: user 23 written between its DMRS; then user 40 joins by PRACH */
    stim_symbol(stim, TFE_MARKER_DMRS1_LONG, 44, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    p1 = stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    /* slot 2: all seven */
    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    configure(stim, air, id, 6, stim_start(stim, setup), 8, 80.0);
    stim_replica(stim, stim_start(stim, setup) + 100, 1, air[6].index);
    stim_user_span(stim, air[6].index, p1, STIM_MAX_SYMBOLS);

    stim_preamble(stim, air[3].index, p0, 150);
    stim_prach(stim, stim_start(stim, setup) + 200, 1, id[3], 4,
               4 * (150 + (int)floor(air[3].delay)) - 12, -64 * 150, stim_freq_word(air[3].doppler), 0);
    stim_user_write(stim, stim_start(stim, p1 - 2) + 100, 1, id[4], 1, stim_delay_word(air[4].delay),
                    stim_freq_word(air[4].doppler), 0);
    stim_preamble(stim, air[6].index, p1, 300);
    stim_prach(stim, stim_start(stim, p1 - 1) + 200, 1, id[6], 6,
               4 * (300 + (int)floor(air[6].delay)) - 20, -64 * 300, stim_freq_word(air[6].doppler), 0);

    stim_read(stim, stim_start(stim, p0 + 1) + 500, 5, id[3], 4, 0);
    stim_read(stim, stim_start(stim, p0 + 1) + 501, 5, id[3], 1, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[6], 4, 0);

    result = finish(stim, "prach_between",
                    "PRACH between the DMRS: user 17 is seeded again by a PRACH capture between\n"
                    "its first and second DMRS (its second-DMRS record has frequency valid 0 and the\n"
                    "frequency loop holds); user 23 gets a user write between its DMRS in slot 1\n"
                    "(same outcome); user 40, inactive, is found by PRACH after slot 1 and tracked\n"
                    "in slot 2.\n");
    stim_free(stim);
    return result;
}

/* Windows from 4 samples early to 8 late over buffers prefilled with a marker */
static int window(void)
{
    struct stim *stim = stim_new(lanes, 505);
    uint64_t state = 505;
    struct air air[64];
    int id[64];
    int setup, result;
    const uint32_t marker = 0x80017fffu;

    for (int u = 0; u < 64; u++) {
        id[u] = u;
        if (u < 62)
            air[u].delay = (-256 + (768 * u) / 61) / 64.0;
        else
            air[u].delay = u == 62 ? 14.0 : -40.0;
        air[u].doppler = uniform_between(&state, -5000.0, 5000.0);
        air[u].index = stim_user(stim, u, air[u].delay, air[u].doppler, 250.0);
    }

    /* two PRACH captures of the marker with no request pending fill both buffers */
    stim_fill(stim, TFE_MARKER_PRACH, TFE_PRACH_LENGTH, marker, 72);
    stim_fill(stim, TFE_MARKER_NONE, 40, marker, 72);
    stim_fill(stim, TFE_MARKER_PRACH, TFE_PRACH_LENGTH, marker, 72);
    stim_fill(stim, TFE_MARKER_NONE, 40, marker, 72);
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    stim_symbol(stim, TFE_MARKER_DMRS1_LONG, 44, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2_LONG, 44, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    configure(stim, air, id, 64, stim_start(stim, 0) + 10, 0, 0.0);
    (void)setup;

    result = finish(stim, "window",
                    "Window edges: both capture buffers are first filled with the marker sample\n"
                    "I = 32767, Q = -32768 by two PRACH captures with no request pending. Users 0\n"
                    "to 61 sit from 4 samples early to 8 samples late (1/64 steps spread over the\n"
                    "users, tracked delay equal to the true one); user 62 is 14 samples late and user\n"
                    "63 is 40 samples early, so their windows are clipped. Two slots, prefixes 44/36\n"
                    "and 36/44. No job may read a sample that its capture did not write.\n");
    stim_free(stim);
    return result;
}

/* User writes and PRACH seeds swept across users' in-flight windows */
static int inflight(void)
{
    struct stim *stim = stim_new(lanes, 606);
    uint64_t state = 606;
    struct air air[8];
    int id[8];
    int setup, d1[7], p[7], d2[7], u[7], tail, result;

    for (int k = 0; k < 8; k++) {
        id[k] = k;
        air[k].delay = uniform_between(&state, 0.5, 4.5);
        air[k].doppler = uniform_between(&state, -9000.0, 9000.0);
        air[k].index = stim_user(stim, k, air[k].delay, air[k].doppler, 700.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    for (int k = 0; k < 7; k++) {
        d1[k] = stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        p[k] = stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
        d2[k] = stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        u[k] = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    }
    tail = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    configure(stim, air, id, 8, stim_start(stim, setup), 0, 0.0);

    for (int k = 0; k < 7; k++) {
        int next = k + 1 < 7 ? d1[k + 1] : tail;
        int d1_full = full_sample(stim, d1[k], 36);
        int d2_full = full_sample(stim, d2[k], 36);

        /* user 3 written across its first-DMRS job, from 400 cycles before the capture is full */
        stim_user_write(stim, d1_full - 10, 10 * TFE_SAMPLE_CYCLES - 400 + 450 * k, 3, 1,
                        stim_delay_word(air[3].delay) + 40, stim_freq_word(air[3].doppler + 400.0),
                        TFE_BEAT_RACE);

        /* user 5 written across its second-DMRS job */
        stim_user_write(stim, d2_full, 1000 + 500 * k, 5, 1, stim_delay_word(air[5].delay) - 40,
                        stim_freq_word(air[5].doppler - 400.0), TFE_BEAT_RACE);

        /* user 1 seeded by PRACH jobs of 9 to 13 passes that end around its second-DMRS job */
        if (k < 5) {
            int passes = 9 + k;
            int w0 = 4 * (100 + (int)floor(air[1].delay)) - 4 * passes + 4;
            stim_preamble(stim, air[1].index, p[k], 100);
            stim_prach(stim, stim_start(stim, d1[k]) + 100, 3, 1, passes, w0, -64 * 100,
                       stim_freq_word(air[1].doppler), TFE_BEAT_RACE);
        }

        /* users 2, 4 and 6 written back to back among the second-DMRS jobs */
        if (k == 6) {
            for (int v = 2; v <= 6; v += 2)
                stim_user_write(stim, d2_full, 1900, v, 1, stim_delay_word(air[v].delay) + 16,
                                stim_freq_word(air[v].doppler + 200.0), TFE_BEAT_RACE);
        }

        /* every swept user set again once the jobs are over */
        for (int v = 1; v <= 6; v++)
            stim_user_write(stim, stim_start(stim, next) + 60, 1, v, 1, stim_delay_word(air[v].delay),
                            stim_freq_word(air[v].doppler), 0);
        (void)u;
    }
    for (unsigned target = 0; target < 5; target++)
        stim_read(stim, stim_samples(stim) - 1, 8000, 3, target, 0);

    result = finish(stim, "inflight",
                    "Requests that meet a job in flight, with outcomes A and B per sweep point:\n"
                    "a user write to user 3 swept over its first-DMRS job (seven slots, 450-cycle\n"
                    "steps), a user write to user 5 swept over its second-DMRS job (500-cycle steps),\n"
                    "PRACH seeds of user 1 whose jobs of 9 to 13 passes end around its second-DMRS\n"
                    "job, and in the last slot back-to-back writes to users 2, 4 and 6. Users 1 to 6\n"
                    "are written again before the next slot, which ends every point.\n");
    stim_free(stim);
    return result;
}

/* Reset of the minimum length in the middle of a first-DMRS batch */
static int reset(void)
{
    struct stim *stim = stim_new(lanes, 707);
    uint64_t state = 707;
    struct air air[16];
    int id[16];
    int setup, slot[3][4], at, offset, result;
    uint32_t words[2];

    for (int u = 0; u < 16; u++) {
        id[u] = 4 * u + 2;
        air[u].delay = uniform_between(&state, 0.0, 4.0);
        air[u].doppler = uniform_between(&state, -9000.0, 9000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 500.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    for (int k = 0; k < 3; k++) {
        slot[k][0] = stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        slot[k][1] = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
        slot[k][2] = stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        slot[k][3] = stim_symbol(stim, TFE_MARKER_SKIP, 36, k == 2 ? 72 : FAST);
    }
    configure(stim, air, id, 16, stim_start(stim, setup), 10, 100.0);
    stim_gains(stim, stim_start(stim, setup) + 300, 1, 100, 12, 90, 10);

    /* a user write cut by the reset, which comes 4,000 cycles into slot 1's first-DMRS jobs */
    at = full_sample(stim, slot[1][0], 36);
    offset = 4000;
    words[0] = (2u << 28) | ((uint32_t)id[0] << 22) | (1u << 21);
    words[1] = 0;
    stim_packet(stim, at, offset, words, 2, STIM_OPEN);
    stim_reset(stim, at, offset, 4);

    /* the first beat after the reset is a user write, then every user again */
    for (int u = 0; u < 16; u++)
        stim_user_write(stim, at, offset, id[u], 1, stim_delay_word(air[u].delay),
                        stim_freq_word(air[u].doppler), 0);
    stim_read(stim, at + 40, 1, 0, 7, 0);
    stim_read(stim, at + 40, 2, id[3], 4, 0);

    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 5, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[3], 4, 0);

    result = finish(stim, "reset",
                    "Reset of 4 cycles 4,000 cycles into the first-DMRS jobs of slot 1, with a user\n"
                    "write cut by it (no reply). The beat after the reset is offered at once (idle 0)\n"
                    "and is the first of 16 user writes that activate the users again; gains return\n"
                    "to their defaults. Slot 1's second DMRS then gives records with frequency valid\n"
                    "0 (frequency loop held); slot 2 is normal. Outputs before the marker may be cut\n"
                    "short by the reset.\n");
    stim_free(stim);
    return result;
}

/* Resets with beats waiting on both egress ports, with packets and a capture cut short */
static int reset_traffic(void)
{
    struct stim *stim = stim_new(lanes, 1207);
    uint64_t state = 1207;
    struct air air[8];
    int id[8];
    int setup, slot[3][4], at, result;
    uint32_t words[21];

    for (int u = 0; u < 8; u++) {
        id[u] = 7 * u + 3;
        air[u].delay = uniform_between(&state, 0.5, 4.0);
        air[u].doppler = uniform_between(&state, -8000.0, 8000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 500.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    for (int k = 0; k < 3; k++) {
        slot[k][0] = stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        slot[k][1] = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
        slot[k][2] = stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        slot[k][3] = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    }
    configure(stim, air, id, 8, stim_start(stim, setup), 6, 100.0);
    stim_gains(stim, stim_start(stim, setup) + 300, 1, 100, 12, 90, 10);

    /* slot 0's second-DMRS jobs: a user write cut by the reset, 4,500 cycles into them */
    at = full_sample(stim, slot[0][2], 36);
    words[0] = (2u << 28) | ((uint32_t)id[0] << 22) | (1u << 21);
    words[1] = 0;
    stim_packet(stim, at, 4500, words, 2, STIM_OPEN);
    stim_reset(stim, at, 4500, 4);

    /* flags, gains and sample count read at once, then the users again */
    stim_read(stim, at, 4500, id[1], 4, 0);
    stim_read(stim, at, 4500, 0, 7, 0);
    stim_read(stim, at, 4500, 0, 5, 0);
    for (int u = 0; u < 8; u++)
        stim_user_write(stim, at, 4500, id[u], 1, stim_delay_word(air[u].delay),
                        stim_freq_word(air[u].doppler), 0);

    /* three reads whose replies are still held, and a replica write cut after 20 of its 64 words */
    at = stim_start(stim, slot[0][3] + 1) + 400;
    for (int r = 0; r < 3; r++)
        stim_read(stim, at, 1000 + 100 * r, 0, 7, 0);
    {
        const uint8_t *codes = stim_replica_codes(stim, air[2].index);
        words[0] = (1u << 28) | ((uint32_t)id[2] << 22);
        for (int w = 0; w < 20; w++) {
            words[1 + w] = 0;
            for (int i = 0; i < 8; i++)
                words[1 + w] |= (uint32_t)(codes[8 * w + i] & 15) << (4 * i);
        }
    }
    stim_packet(stim, at, 2000, words, 21, STIM_OPEN);
    stim_reset(stim, at, 2000, 4);
    for (int u = 0; u < 8; u++)
        stim_user_write(stim, at, 2000, id[u], 1, stim_delay_word(air[u].delay),
                        stim_freq_word(air[u].doppler), 0);
    stim_replica(stim, at, 2000, air[2].index);

    /* two resets one cycle apart, 300 samples into slot 1's second DMRS */
    at = stim_start(stim, slot[1][2]) + 300;
    stim_reset(stim, at, 10, 4);
    stim_reset_gap(stim, at, 10, 4, 1);
    for (int u = 0; u < 8; u++)
        stim_user_write(stim, at, 10, id[u], 1, stim_delay_word(air[u].delay),
                        stim_freq_word(air[u].doppler), 0);

    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 5, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[3], 4, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 7, 0);

    result = finish(stim, "reset_traffic",
                    "Resets in traffic, 4 cycles each, 8 users (7u + 3). Run with ready reset,\n"
                    "which holds both egress readies low for the 4,000 cycles before each reset.\n"
                    "The first reset comes 4,500 cycles into slot 0's second-DMRS jobs, with\n"
                    "updates and records held and a user write cut by it (no reply). Reads of\n"
                    "user 10's flags (0), the gains (defaults) and the sample count follow at\n"
                    "once, then the users are written again. The second reset meets three read\n"
                    "replies that are held and a replica write to user 17 cut after 20 words (no\n"
                    "reply); the users and user 17's replica are written again at once. Two\n"
                    "resets one cycle apart cut slot 1's second DMRS 300 samples in; its other\n"
                    "samples are not captured, so that DMRS gives no record, and slot 2 is\n"
                    "normal. Outputs before each marker may be cut short by its reset.\n");
    stim_free(stim);
    return result;
}

/* Constant Doppler equal to the NCO frequency, including a PRACH-seeded user */
static int doppler(void)
{
    struct stim *stim = stim_new(lanes, 808);
    const double hertz = 20000.0;
    struct air air[24];
    int id[24];
    int setup, prach, result;

    /* delays over one sample in distinct 1/64 steps */
    for (int u = 0; u < 24; u++) {
        id[u] = u < 23 ? 2 * u + 1 : 63;
        air[u].delay = 2.0 + ((21 * u) % 64) / 64.0;
        air[u].doppler = hertz;
        air[u].index = stim_user(stim, id[u], air[u].delay, hertz, 250.0);
        stim_user_quiet(stim, air[u].index);
    }
    stim_noise(stim, 0.0);

    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    prach = stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    for (int k = 0; k < 3; k++) {
        for (int s = 0; s < 14; s++) {
            unsigned marker = TFE_MARKER_SKIP;
            int cp = s == 0 ? 44 : 36;
            if (k == 0 && s == 0)
                marker = TFE_MARKER_DMRS1_LONG;
            if (k > 0 && s == 2)
                marker = TFE_MARKER_DMRS1;
            if (s == 11) {
                marker = k == 2 ? TFE_MARKER_DMRS2_LONG : TFE_MARKER_DMRS2;
                cp = k == 2 ? 44 : 36;
            }
            stim_symbol(stim, marker, cp, marker == TFE_MARKER_SKIP ? FAST : 72);
        }
    }
    configure(stim, air, id, 23, stim_start(stim, setup), 0, 0.0);
    stim_replica(stim, stim_start(stim, setup) + 400, 1, air[23].index);
    stim_preamble(stim, air[23].index, prach, 200);
    stim_prach(stim, stim_start(stim, setup) + 400, 5, 63, 2, 4 * 202 - 4, -64 * 200,
               stim_freq_word(hertz), 0);

    result = finish(stim, "doppler",
                    "Constant Doppler of 20 kHz for 24 users whose NCO frequency is exactly that:\n"
                    "the odd users 1 to 45 by user writes, user 63 by a PRACH seed. Delays spread\n"
                    "over one sample in distinct 1/64 steps, 2 + ((21 k) mod 64)/64 samples for the\n"
                    "k-th user. Three slots: DMRS in symbols 0 (44-sample prefix)\n"
                    "and 11, then 2 and 11, then 2 and 11 with a 44-sample prefix on the second.\n"
                    "The users send only their DMRS and preamble. Every DMRS record must read\n"
                    "0 +/- 1 Hz with frequency valid.\n");
    {
        int count;
        const struct tfe_job_note *jobs = tfe_model_jobs(stim_model(stim), &count);
        for (int j = 0; j < count; j++) {
            if (jobs[j].kind == TFE_JOB_DMRS2 && (!jobs[j].errors.freq_valid || abs(jobs[j].errors.e_f) > 1)) {
                fprintf(stderr, "doppler: user %d reads %d Hz, valid %d\n", jobs[j].user,
                        jobs[j].errors.e_f, jobs[j].errors.freq_valid);
                result = 1;
            }
        }
    }
    stim_free(stim);
    return result;
}

/* The same beats through the model at another lane count */
static struct tfe_model *replay(struct stim *stim, int replay_lanes)
{
    const struct tfe_beat *beats;
    int count = stim_beats(stim, &beats);
    struct tfe_model *model = tfe_model_new(replay_lanes);
    int errors = 0;

    for (int b = 0; b < count; b++)
        errors += tfe_model_beat(model, &beats[b]);
    errors += tfe_model_finish(model);
    if (errors) {
        fprintf(stderr, "replay at LANES %d: %d model errors\n", replay_lanes, errors);
        tfe_model_free(model);
        return NULL;
    }
    return model;
}

/* Delay error of one user before each second-DMRS job and after the last; returns jobs + 1 */
static int delay_errors(const struct tfe_model *model, int user, int truth, int *error, int size)
{
    int count, n = 0;
    const struct tfe_job_note *jobs = tfe_model_jobs(model, &count);

    for (int j = 0; j < count; j++) {
        if (jobs[j].kind != TFE_JOB_DMRS2 || jobs[j].user != user)
            continue;
        if (n + 1 < size) {
            error[n] = truth - jobs[j].before.delay;
            error[n + 1] = truth - jobs[j].after.delay;
        }
        n++;
    }
    return n + 1;
}

#define GRID_SLOTS 4

/* From LANES 8 on, these users start past the pull-in of six lanes (true minus tracked delay,
   1/64 sample). They are four times louder than the rest, because at equal power the far edge
   of a correlation peak is weaker than the interference of the other 63 users. */
static const struct {
    int user;
    int error;
} grid_pull_in[] = {{6, 128}, {37, 128}, {9, -140}, {25, -140}};

#define GRID_PULL_IN_USERS (int)(sizeof grid_pull_in / sizeof grid_pull_in[0])
#define GRID_PULL_IN_AMPLITUDE 1000.0

/* 64 users over every 1/64 step of one sample */
static int grid(void)
{
    struct stim *stim = stim_new(lanes, 909);
    uint64_t state = 909;
    struct air air[64];
    int start[64];
    double amplitude[64];
    int setup, result = 0;
    char description[4096];
    int length;

    for (int u = 0; u < 64; u++) {
        start[u] = (u % 5 - 2) * 9;
        amplitude[u] = 250.0;
    }
    if (lanes >= 8) {
        for (int p = 0; p < GRID_PULL_IN_USERS; p++) {
            start[grid_pull_in[p].user] = -grid_pull_in[p].error;
            amplitude[grid_pull_in[p].user] = GRID_PULL_IN_AMPLITUDE;
        }
    }

    for (int u = 0; u < 64; u++) {
        air[u].delay = 3.0 + ((u * 37) % 64) / 64.0;
        air[u].doppler = uniform_between(&state, -6000.0, 6000.0);
        air[u].index = stim_user(stim, u, air[u].delay, air[u].doppler, amplitude[u]);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    for (int k = 0; k < GRID_SLOTS; k++) {
        stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
        stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    }
    for (int u = 0; u < 64; u++) {
        stim_replica(stim, stim_start(stim, setup), 1, air[u].index);
        stim_user_write(stim, stim_start(stim, setup), 1, u, 1, stim_delay_word(air[u].delay) + start[u],
                        stim_freq_word(air[u].doppler + (u % 3 - 1) * 150.0), 0);
    }
    if (build(stim, "grid")) {
        stim_free(stim);
        return 1;
    }

    length = snprintf(description, sizeof description, "%s",
                      "Grid phases: user u sits at 3 + ((37 u) mod 64)/64 samples, so the 64 users\n"
                      "cover every 1/64 step of one sample, each starting up to 18/64 sample and\n"
                      "150 Hz off. Four slots.\n");

    /* pulled in to within half a sample here, still more than a sample off with six lanes */
    if (lanes >= 8) {
        struct tfe_model *six = replay(stim, 6);

        if (!six) {
            stim_free(stim);
            return 1;
        }
        length += snprintf(description + length, sizeof description - length,
                           "Pull-in: users 6 and 37 start 128/64 sample late and users 9 and 25 start\n"
                           "140/64 sample early, past the pull-in of six lanes, at four times the\n"
                           "others' amplitude. Their delay error in 1/64 sample (true minus tracked)\n"
                           "before each second-DMRS job and after the last, here and with the same\n"
                           "stream through the model at LANES 6:\n"
                           "  user  LANES %-2d                        LANES 6\n",
                           lanes);
        for (int p = 0; p < GRID_PULL_IN_USERS; p++) {
            int u = grid_pull_in[p].user;
            int truth = stim_delay_word(air[u].delay);
            int here[GRID_SLOTS + 1], there[GRID_SLOTS + 1];
            int n = delay_errors(stim_model(stim), u, truth, here, GRID_SLOTS + 1);
            int m = delay_errors(six, u, truth, there, GRID_SLOTS + 1);

            if (n != GRID_SLOTS + 1 || m != GRID_SLOTS + 1) {
                fprintf(stderr, "grid: user %d has %d and %d second-DMRS jobs\n", u, n - 1, m - 1);
                result = 1;
                continue;
            }
            length += snprintf(description + length, sizeof description - length, "  %4d ", u);
            for (int k = 0; k <= GRID_SLOTS; k++)
                length += snprintf(description + length, sizeof description - length, " %5d", here[k]);
            length += snprintf(description + length, sizeof description - length, "    ");
            for (int k = 0; k <= GRID_SLOTS; k++)
                length += snprintf(description + length, sizeof description - length, " %5d", there[k]);
            length += snprintf(description + length, sizeof description - length, "\n");
            if (abs(here[GRID_SLOTS]) > 32 || abs(there[GRID_SLOTS]) <= 64) {
                fprintf(stderr, "grid: user %d ends %d/64 sample off at LANES %d and %d/64 at LANES 6\n", u,
                        here[GRID_SLOTS], lanes, there[GRID_SLOTS]);
                result = 1;
            }
        }
        tfe_model_free(six);
    }
    if (result == 0)
        result = write_case(stim, "grid", description);
    stim_free(stim);
    return result;
}

/* A first DMRS that finds both buffers busy */
static int overrun(void)
{
    struct stim *stim = stim_new(lanes, 1001);
    uint64_t state = 1001;
    struct air air[9];
    int id[9] = {0, 1, 2, 3, 4, 5, 6, 7, 40};
    int setup, p1, result;

    for (int u = 0; u < 9; u++) {
        air[u].delay = uniform_between(&state, 0.5, 4.0);
        air[u].doppler = uniform_between(&state, -8000.0, 8000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 700.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);
    p1 = stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
    stim_symbol(stim, TFE_MARKER_PRACH, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, 72);

    configure(stim, air, id, 8, stim_start(stim, setup), 0, 60.0);
    stim_replica(stim, stim_start(stim, setup) + 100, 1, air[8].index);
    stim_user_span(stim, air[8].index, p1, STIM_MAX_SYMBOLS);
    stim_preamble(stim, air[8].index, p1, 150);
    stim_prach(stim, stim_start(stim, p1 - 1) + 100, 1, 40, 64, 4 * (150 + (int)floor(air[8].delay)) - 200,
               -64 * 150, stim_freq_word(air[8].doppler), 0);

    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 5, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 4, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, 40, 4, 0);

    result = finish(stim, "overrun",
                    "Overrun: after a normal slot and a first DMRS, a PRACH request of 64 passes\n"
                    "(user 40) takes the first of two back-to-back PRACH captures. The first DMRS\n"
                    "that follows finds one buffer in the PRACH job and the other still capturing,\n"
                    "so it is dropped and every prompt-valid flag is cleared: the next second DMRS\n"
                    "gives records with frequency valid 0. Read target 5 at the end shows one\n"
                    "dropped capture and the full sample count.\n");
    if (tfe_model_dropped(stim_model(stim)) != 1) {
        fprintf(stderr, "overrun: %d captures dropped, expected 1\n", tfe_model_dropped(stim_model(stim)));
        result = 1;
    }
    stim_free(stim);
    return result;
}

/* A sample count past 2^18, a held update port and captures with no signal */
static int long_run(void)
{
    struct stim *stim = stim_new(lanes, 1103);
    uint64_t state = 1103;
    struct air air[16];
    int id[16];
    int setup, pause, quiet, between, at, result;

    for (int u = 0; u < 16; u++) {
        id[u] = 3 * u + 4;
        air[u].delay = uniform_between(&state, 0.5, 4.0);
        air[u].doppler = uniform_between(&state, -8000.0, 8000.0);
        air[u].index = stim_user(stim, id[u], air[u].delay, air[u].doppler, 500.0);
    }
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);

    /* 16 second-DMRS jobs, more than the update FIFO takes while the port is held */
    stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);

    /* samples at one a cycle until the sample counter is past 2^18 */
    stim_fill(stim, TFE_MARKER_SKIP, 270000, 0x00050003u, 1);
    pause = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);

    stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    stim_symbol(stim, TFE_MARKER_DMRS2_LONG, 44, 72);
    quiet = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);

    /* no signal at all: quality 0 in every record */
    stim_fill(stim, TFE_MARKER_DMRS2, 36 + TFE_BODY + TFE_GUARD, 0, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    stim_fill(stim, TFE_MARKER_PRACH, TFE_PRACH_LENGTH, 0, 72);
    between = stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);
    stim_fill(stim, TFE_MARKER_PRACH, TFE_PRACH_LENGTH, 0, 72);
    stim_symbol(stim, TFE_MARKER_SKIP, 36, FAST);

    configure(stim, air, id, 16, stim_start(stim, setup), 8, 100.0);

    /* user written once the count has bit 18 set, then read back at once */
    at = stim_start(stim, pause) + 10;
    stim_user_write(stim, at, 1, id[0], 1, stim_delay_word(air[0].delay) - 12,
                    stim_freq_word(air[0].doppler - 60.0), 0);
    stim_read(stim, at + 20, 1, id[0], 0, 0);
    stim_read(stim, at + 20, 2, id[0], 1, 0);

    /* one pass, then two, so the best of the passes is taken both ways */
    stim_prach(stim, stim_start(stim, quiet) + 100, 1, id[5], 1, 400, -64 * 100,
               stim_freq_word(air[5].doppler), 0);
    stim_prach(stim, stim_start(stim, between) + 100, 1, id[6], 2, 600, -64 * 150,
               stim_freq_word(air[6].doppler), 0);

    stim_read(stim, stim_samples(stim) - 1, 8000, id[5], 0, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[5], 1, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[6], 0, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, id[9], 0, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 5, 0);
    stim_read(stim, stim_samples(stim) - 1, 8000, 0, 6, TFE_BEAT_DONT_CARE);

    result = finish(stim, "long_run",
                    "Long run: 16 users (3u + 4) with a second DMRS whose 16 updates overflow the\n"
                    "update FIFO when the port is held (run with ready hold), then 270,000 samples at\n"
                    "one a cycle, so the sample counter and every later stamp have bit 18 set. User 4\n"
                    "is written and read back, a first and a second DMRS follow, then a second DMRS\n"
                    "and two PRACH captures of zero samples, whose records have quality 0 (one pass\n"
                    "seeds user 19, two passes seed user 22). Reads of targets 0, 1, 5 and 6 at the\n"
                    "end (target 6 data don't care; the bench bounds it).\n");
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
    {"config_traffic", config_traffic},
    {"prach_between", prach_between},
    {"window", window},
    {"inflight", inflight},
    {"reset", reset},
    {"reset_traffic", reset_traffic},
    {"doppler", doppler},
    {"grid", grid},
    {"overrun", overrun},
    {"long_run", long_run},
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
