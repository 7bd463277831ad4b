/* Model tests: tfe_test [--fault=NAME] [--expect-failure] [TEST...] */
#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tfe_stim.h"

#define DELAY_TOLERANCE 4
#define FREQ_TOLERANCE 5.0
#define LEAK_TOLERANCE 7
#define R3_SLOTS 40
#define R3_SETTLE 8
#define PULL_DELAYS 8
#define PULL_STEP 4
#define PULL_LIMIT 320
#define LANE_SPACING 16

static int checks_failed;

static void check(int condition, const char *format, ...)
{
    va_list args;
    if (condition)
        return;
    checks_failed++;
    if (checks_failed > 20)
        return;
    printf("  check failed: ");
    va_start(args, format);
    vprintf(format, args);
    va_end(args);
    printf("\n");
}

static double hertz(int32_t word)
{
    return word * STIM_SAMPLE_RATE / 4294967296.0;
}

/* Arithmetic corner cases */

static void test_arithmetic(void)
{
    static const struct {
        int64_t x;
        int s;
        int64_t expected;
    } rounding[] = {
        {5, 1, 3}, {-5, 1, -2}, {-3, 1, -1}, {-1, 1, 0}, {-6, 2, -1}, {-2, 2, 0},
        {-7, 2, -2}, {-9, 4, -1}, {-8, 4, 0}, {-24, 4, -1}, {-25, 4, -2}, {7, 0, 7},
    };
    int16_t y[4] = {-32768, 32767, 32767, -32768};
    int sine, cosine;
    uint32_t capture[TFE_WINDOW];
    int16_t yi[TFE_WINDOW], yq[TFE_WINDOW];
    struct tfe_state state, back;
    uint64_t word[4];

    for (size_t k = 0; k < sizeof rounding / sizeof rounding[0]; k++)
        check(tfe_rhu(rounding[k].x, rounding[k].s) == rounding[k].expected,
              "rhu(%lld, %d) = %lld, expected %lld", (long long)rounding[k].x, rounding[k].s,
              (long long)tfe_rhu(rounding[k].x, rounding[k].s), (long long)rounding[k].expected);

    check(tfe_sat(32768, 16) == 32767 && tfe_sat(-32769, 16) == -32768 && tfe_sat(-32768, 16) == -32768,
          "sat16 at its bounds");
    check(tfe_sat(1 << 29, 30) == (1 << 29) - 1 && tfe_sat(-(1 << 29) - 1, 30) == -(1 << 29),
          "sat30 at its bounds");
    check(tfe_sat(1 << 23, 24) == (1 << 23) - 1 && tfe_sat(-(1 << 23) - 5, 24) == -(1 << 23),
          "sat24 at its bounds");
    check(tfe_bitlength(0) == 0 && tfe_bitlength(1) == 1 && tfe_bitlength((uint64_t)1 << 59) == 60,
          "bit length");

    /* interpolator and derotator outputs saturate at full scale */
    check(tfe_interpolate(1, y) == 32767, "interpolator 1 on an alternating full-scale input gives %d",
          tfe_interpolate(1, y));
    check(tfe_interpolate(3, y) == 32767, "interpolator 3 on an alternating full-scale input gives %d",
          tfe_interpolate(3, y));
    for (int j = 0; j < TFE_WINDOW; j++)
        capture[j] = 0x7fff7fffu;
    tfe_derotate(capture, 0, 0x20000000u, 0, yi, yq);
    check(yi[0] == 32767 && yq[0] == -144, "derotator at 45 degrees on full scale gives %d %d", yi[0], yq[0]);
    for (int j = 0; j < TFE_WINDOW; j++)
        capture[j] = 0x80008000u;
    tfe_derotate(capture, 0, 0x20000000u, 0, yi, yq);
    check(yi[0] == -32768, "derotator at 45 degrees on negative full scale gives %d", yi[0]);

    /* sine table and quadrants */
    check(tfe_sine_table(0) == 6 && tfe_sine_table(255) == 2047 && tfe_sine_table(128) == 1452,
          "sine table entries %d %d %d", tfe_sine_table(0), tfe_sine_table(255), tfe_sine_table(128));
    for (unsigned q = 0; q < 4; q++) {
        uint32_t phi = q << 30 | 5u << 22;
        double angle = 2.0 * TFE_PI * (double)(phi >> 22 | 0) / 1024.0 + TFE_PI / 1024.0;
        tfe_sincos(phi, &sine, &cosine);
        check(abs(sine - (int)lround(2047 * sin(angle))) <= 1 && abs(cosine - (int)lround(2047 * cos(angle))) <= 1,
              "sine and cosine in quadrant %u: %d %d", q, sine, cosine);
    }

    /* CORDIC in every quadrant and on the axes */
    check(tfe_cordic(0, 0) == 0, "angle of zero");
    for (int k = 0; k < 24; k++) {
        double angle = -TFE_PI + (k + 0.5) * TFE_PI / 12.0;
        int64_t zi = llround(1e6 * cos(angle)), zq = llround(1e6 * sin(angle));
        int32_t t = tfe_cordic(zi, zq);
        double expected = angle * 65536.0 / (2.0 * TFE_PI);
        check(fabs(t - expected) <= 4.0, "CORDIC angle of (%lld, %lld) is %d, expected %.1f",
              (long long)zi, (long long)zq, t, expected);
    }
    check(abs(tfe_cordic(1000000, 0)) <= 4, "CORDIC on the positive I axis");
    check(abs(tfe_cordic(0, 1000000) - 16384) <= 4, "CORDIC on the positive Q axis");
    check(abs(tfe_cordic(0, -1000000) + 16384) <= 4, "CORDIC on the negative Q axis");
    check(abs(abs(tfe_cordic(-1000000, 0)) - 32768) <= 4, "CORDIC on the negative I axis");

    /* early-late and frequency error rounding */
    check(tfe_delta(0, 0) == 0 && tfe_delta(5, 5) == 0, "delta of equal powers");
    check(tfe_delta(0, 100) == TFE_EARLY_LATE_SCALE && tfe_delta(100, 0) == -TFE_EARLY_LATE_SCALE,
          "delta of one-sided powers");
    check(tfe_delta(3, 1) == -TFE_EARLY_LATE_SCALE / 2 && tfe_delta(1, 3) == TFE_EARLY_LATE_SCALE / 2,
          "delta of 3:1 powers");
    check(tfe_delta((uint64_t)1 << 59, ((uint64_t)1 << 59) + 1) == 0, "delta near the 60-bit limit");
    {
        int32_t dphi;
        int32_t e = tfe_frequency_error(1000, 0, 1000, 0, 548, &dphi);
        check(dphi == 0 && e == 0, "frequency error of equal prompts");
        e = tfe_frequency_error(0, 1 << 28, 1 << 28, 0, 548, &dphi);
        check(abs(dphi - 16384) <= 2 && e == (int32_t)floor((3750.0 * dphi + 8 * 548) / (16 * 548)),
              "frequency error of a quarter turn: dphi %d, %d Hz", dphi, e);
    }

    /* state word */
    memset(&state, 0, sizeof state);
    state.phase = 0x89abcdefu;
    state.stamp = 0x01234567u;
    state.freq = -2796203;
    state.delay = -321;
    state.acc_t = -(1 << 23);
    state.acc_f = -77;
    state.prompt_i = -(1 << 29);
    state.prompt_q = (1 << 29) - 1;
    state.cp_long = 1;
    tfe_state_pack(&state, word);
    tfe_state_unpack(word, &back);
    check(memcmp(&state, &back, sizeof state) == 0, "state word round trip");
    check((word[1] >> 32 & 0xffff) == 0xfebf, "delay at bits 111:96");
    check((word[3] >> 36 & 1) == 1 && word[3] >> 37 == 0, "bit 228 and zero above");
}

/* Worked example of the specification */

static void test_example(void)
{
    for (int cp = 36; cp <= 44; cp += 8) {
        struct tfe_grid grid;
        tfe_dmrs_grid(8, 0, cp, &grid);
        check(grid.h0 == -4 && grid.n0 == -1, "on-time grid h0 %d n0 %d", grid.h0, grid.n0);
        check(grid.a0 == cp - 2 && grid.a0 + TFE_WINDOW - 1 == cp + 515,
              "on-time user at CP %d reads %d to %d, expected %d to %d", cp, grid.a0,
              grid.a0 + TFE_WINDOW - 1, cp - 2, cp + 515);
        check(!grid.clipped, "on-time user clipped");
    }

    /* the same through the block, with both prefixes */
    {
        struct stim *stim = stim_new(8, 5);
        int count, seen = 0;
        int setup, user;
        const struct tfe_job_note *jobs;

        user = stim_user(stim, 12, 0.0, 0.0, 2000.0);
        setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
        stim_symbol(stim, TFE_MARKER_DMRS1_LONG, 44, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
        stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
        stim_replica(stim, stim_start(stim, setup), 1, user);
        stim_user_write(stim, stim_start(stim, setup), 1, 12, 1, 0, 0, 0);
        check(stim_build(stim) == 0, "example run has model errors");
        jobs = tfe_model_jobs(stim_model(stim), &count);
        for (int j = 0; j < count; j++) {
            check(jobs[j].grid.a0 == jobs[j].cp - 2, "job at CP %d starts at %d", jobs[j].cp,
                  jobs[j].grid.a0);
            check(jobs[j].peak == 4, "on-time user's peak at lane %d", jobs[j].peak);
            seen++;
        }
        check(seen == 2, "example ran %d jobs", seen);
        stim_free(stim);
    }
}

/* R2: constant Doppler equal to the NCO frequency reads 0 +/- 1 Hz over several slots */

static void r2_run(double doppler, int long_first, int users, int quiet, int limit, double *worst,
                   int *records)
{
    struct stim *stim = stim_new(8, 31 + (uint64_t)fabs(doppler));
    int air[8], setup;

    stim_noise(stim, 1.0);
    /* quiet users send only their DMRS, so the prompts differ by nothing but the NCO */
    for (int u = 0; u < users; u++) {
        air[u] = stim_user(stim, 3 * u + 2, 1.0 + 0.37 * u, doppler, 1500.0);
        if (quiet)
            stim_user_quiet(stim, air[u]);
    }

    /* slots of 14 symbols, DMRS in symbols 2 and 11 or 0 and 11 */
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
    for (int slot = 0; slot < 4; slot++) {
        for (int s = 0; s < 14; s++) {
            int cp = s == 0 ? 44 : 36;
            unsigned marker = TFE_MARKER_SKIP;
            if (s == 11)
                marker = TFE_MARKER_DMRS2;
            if (long_first && s == 0)
                marker = TFE_MARKER_DMRS1_LONG;
            if (!long_first && s == 2)
                marker = TFE_MARKER_DMRS1;
            stim_symbol(stim, marker, cp, 8);
        }
    }
    for (int u = 0; u < users; u++) {
        stim_replica(stim, stim_start(stim, setup), 1, air[u]);
        stim_user_write(stim, stim_start(stim, setup), 1, 3 * u + 2, 1, stim_delay_word(1.0 + 0.37 * u),
                        stim_freq_word(doppler), 0);
    }
    check(stim_build(stim) == 0, "R2 run at %.1f Hz has model errors", doppler);

    {
        int count;
        const struct tfe_job_note *jobs = tfe_model_jobs(stim_model(stim), &count);
        for (int j = 0; j < count; j++) {
            if (jobs[j].kind != TFE_JOB_DMRS2)
                continue;
            (*records)++;
            check(jobs[j].errors.freq_valid, "R2 record of user %d without a valid frequency", jobs[j].user);
            check(abs(jobs[j].errors.e_f) <= limit, "R2 at %.1f Hz: user %d reads %d Hz over %u samples",
                  doppler, jobs[j].user, jobs[j].errors.e_f, jobs[j].errors.dn);
            if (fabs((double)jobs[j].errors.e_f) > *worst)
                *worst = fabs((double)jobs[j].errors.e_f);
        }
    }
    stim_free(stim);
}

static void test_r2(void)
{
    static const double doppler[] = {10000.0, -10000.0, 20000.0, -20000.0, 3333.3, 0.0};
    double worst = 0.0;
    int records = 0;

    for (size_t d = 0; d < sizeof doppler / sizeof doppler[0]; d++) {
        r2_run(doppler[d], 0, 4, 1, 1, &worst, &records);
        r2_run(doppler[d], 1, 4, 1, 1, &worst, &records);
    }
    printf("  R2: %d records, largest frequency error %.0f Hz\n", records, worst);
    check(records == 6 * 2 * 4 * 4, "R2 expected %d records, saw %d", 6 * 2 * 4 * 4, records);
}

/* R2 with every user sending data in the symbols around its DMRS */

static void test_leak(void)
{
    static const double doppler[] = {10000.0, -10000.0, 20000.0, -20000.0, 3333.3, 0.0};
    double worst = 0.0;
    int records = 0;

    for (size_t d = 0; d < sizeof doppler / sizeof doppler[0]; d++) {
        r2_run(doppler[d], 0, 4, 0, LEAK_TOLERANCE, &worst, &records);
        r2_run(doppler[d], 1, 4, 0, LEAK_TOLERANCE, &worst, &records);
    }
    printf("  leak: %d records, largest frequency error %.0f Hz\n", records, worst);
    check(records == 6 * 2 * 4 * 4, "leak expected %d records, saw %d", 6 * 2 * 4 * 4, records);
}

/* R3: delays over every 1/64 of one sample at LANES 6, 8 and 12 */

static void test_r3(void)
{
    static const int lanes_list[] = {6, 8, 12};
    double worst_delay = 0.0, worst_freq = 0.0;
    int jobs_checked = 0;

    for (size_t l = 0; l < sizeof lanes_list / sizeof lanes_list[0]; l++) {
        int lanes = lanes_list[l];
        int centre = lanes / 2;

        /* with the tracked delay on the true one, the grid has the early and late lane */
        for (int delay = -640; delay <= 640; delay++) {
            struct tfe_grid grid;
            int lane;
            tfe_dmrs_grid(lanes, delay, 36, &grid);
            lane = (int)tfe_rhu(delay, 4) - grid.h0;
            check(lane - 2 >= 0 && lane + 2 <= lanes - 1 && lane == centre,
                  "LANES %d delay %d/64: the lane nearest the delay is %d", lanes, delay, lane);
        }

        for (int step = 0; step < 64; step++) {
            double delay = 3.0 + step / 64.0;
            double doppler = -7000.0 + 211.0 * step;
            struct stim *stim = stim_new(lanes, 11 + (uint64_t)step);
            int user, setup, count, seen = 0;
            double mean_delay = 0.0, last_freq = 0.0;
            const struct tfe_job_note *jobs;

            stim_noise(stim, 1.0);
            user = stim_user(stim, 9, delay, doppler, 3000.0);
            setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
            for (int k = 0; k < R3_SLOTS; k++) {
                stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
                stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
                stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
                stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
            }
            stim_replica(stim, stim_start(stim, setup), 1, user);
            stim_user_write(stim, stim_start(stim, setup), 1, 9, 1,
                            stim_delay_word(delay) + (step & 1 ? 24 : -24),
                            stim_freq_word(doppler + (step & 2 ? 300.0 : -300.0)), 0);
            check(stim_build(stim) == 0, "R3 run has model errors");

            jobs = tfe_model_jobs(stim_model(stim), &count);
            for (int j = 0; j < count; j++) {
                const struct tfe_job_note *n = &jobs[j];
                if (n->kind != TFE_JOB_DMRS2)
                    continue;
                seen++;
                jobs_checked++;
                check(n->grid.h0 + centre == (int)tfe_rhu(n->before.delay, 4) || n->grid.clipped,
                      "LANES %d: lane %d is not on the rounded delay %d", lanes, centre, n->before.delay);
                if (seen > R3_SETTLE)
                    check(abs(n->peak - centre) <= 1,
                          "LANES %d delay %.4f: peak at lane %d, away from the centre lane %d", lanes, delay,
                          n->peak, centre);
                if (seen > R3_SLOTS - 8)
                    mean_delay += (n->after.delay - 64.0 * delay) / 8.0;
                last_freq = hertz(n->after.freq) - doppler;
            }
            check(seen == R3_SLOTS, "R3 saw %d records", seen);
            check(fabs(mean_delay) <= DELAY_TOLERANCE,
                  "LANES %d delay %.4f: settles %.1f/64 sample off", lanes, delay, mean_delay);
            check(fabs(last_freq) <= FREQ_TOLERANCE, "LANES %d delay %.4f: frequency settles %.1f Hz off",
                  lanes, delay, last_freq);
            if (fabs(mean_delay) > worst_delay)
                worst_delay = fabs(mean_delay);
            if (fabs(last_freq) > worst_freq)
                worst_freq = fabs(last_freq);
            stim_free(stim);
        }
    }
    printf("  R3: %d records, delay settles within %.1f/64 sample, frequency within %.1f Hz\n",
           jobs_checked, worst_delay, worst_freq);
}

/* Pull-in: how far off a user may start and still be tracked, at LANES 6 and 8 */

/* One user "error" late (1/64 sample, true delay minus tracked delay; negative is early),
   NCO on its Doppler, 40 slots; 1 when delay and frequency settle as in R3 */
static int pull_in_settles(int lanes, double delay, int error)
{
    const double doppler = 1500.0;
    struct stim *stim = stim_new(lanes, 11 + (uint64_t)lround(64.0 * delay));
    int user, setup, count, seen = 0;
    double mean_delay = 0.0, last_freq = 0.0;
    const struct tfe_job_note *jobs;

    stim_noise(stim, 1.0);
    user = stim_user(stim, 9, delay, doppler, 3000.0);
    setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
    for (int k = 0; k < R3_SLOTS; k++) {
        stim_symbol(stim, TFE_MARKER_DMRS1, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
        stim_symbol(stim, TFE_MARKER_DMRS2, 36, 72);
        stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
    }
    stim_replica(stim, stim_start(stim, setup), 1, user);
    stim_user_write(stim, stim_start(stim, setup), 1, 9, 1, stim_delay_word(delay) - error,
                    stim_freq_word(doppler), 0);
    check(stim_build(stim) == 0, "pull-in run has model errors");

    jobs = tfe_model_jobs(stim_model(stim), &count);
    for (int j = 0; j < count; j++) {
        if (jobs[j].kind != TFE_JOB_DMRS2)
            continue;
        seen++;
        if (seen > R3_SLOTS - 8)
            mean_delay += (jobs[j].after.delay - 64.0 * delay) / 8.0;
        last_freq = hertz(jobs[j].after.freq) - doppler;
    }
    stim_free(stim);
    return seen == R3_SLOTS && fabs(mean_delay) <= DELAY_TOLERANCE && fabs(last_freq) <= FREQ_TOLERANCE;
}

/* Eight users spread over one sample, 3 + (8 p + 5)/64 samples */
static double pull_in_delay(int p)
{
    return 3.0 + (8 * p + 5) / 64.0;
}

static int pull_in_all_settle(int lanes, int error)
{
    for (int p = 0; p < PULL_DELAYS; p++)
        if (!pull_in_settles(lanes, pull_in_delay(p), error))
            return 0;
    return 1;
}

/* Last starting error on one side before one that leaves a user unsettled:
   4/64 steps out from 0, then 1/64 steps past the last good one */
static int pull_in_range(int lanes, int side)
{
    int range = 0;

    while (range < PULL_LIMIT && pull_in_all_settle(lanes, side * (range + PULL_STEP)))
        range += PULL_STEP;
    for (int k = 1; k < PULL_STEP && pull_in_all_settle(lanes, side * (range + 1)); k++)
        range++;
    return range;
}

static void test_pullin(void)
{
    static const int lanes_list[2] = {6, 8};
    /* one user beyond six lanes' reach on each side, at 3 + 21/64 samples */
    static const int beyond[2] = {128, -140};
    int late[2], early[2];

    for (int l = 0; l < 2; l++) {
        late[l] = pull_in_range(lanes_list[l], 1);
        early[l] = pull_in_range(lanes_list[l], -1);
        printf("  pull-in at LANES %d: %d/64 sample late, %d/64 early, %.2f samples in all\n", lanes_list[l],
               late[l], early[l], (late[l] + early[l]) / 64.0);
    }

    /* two more lanes reach one lane further on each side */
    check(abs(late[1] - late[0] - LANE_SPACING) <= PULL_STEP,
          "late pull-in grows by %d/64 from LANES 6 to 8, expected %d/64", late[1] - late[0], LANE_SPACING);
    check(abs(early[1] - early[0] - LANE_SPACING) <= PULL_STEP,
          "early pull-in grows by %d/64 from LANES 6 to 8, expected %d/64", early[1] - early[0], LANE_SPACING);

    for (int b = 0; b < 2; b++) {
        int error = beyond[b];
        int range6 = error > 0 ? late[0] : early[0];
        int range8 = error > 0 ? late[1] : early[1];
        int six = pull_in_settles(6, pull_in_delay(2), error);
        int eight = pull_in_settles(8, pull_in_delay(2), error);

        printf("  user %d/64 %s: %s at LANES 6, %s at LANES 8\n", abs(error), error > 0 ? "late" : "early",
               six ? "pulled in" : "lost", eight ? "pulled in" : "lost");
        check(abs(error) > range6 && abs(error) <= range8, "%d/64 is not between the pull-in of 6 and 8 lanes",
              error);
        check(eight, "user %d/64 off is not pulled in at LANES 8", error);
        check(!six, "user %d/64 off is pulled in at LANES 6", error);
    }
}

/* Build identification at target 8, and status 2 from the targets above it */

static void test_identification(void)
{
    static const struct {
        int lanes;
        uint64_t word;
    } builds[] = {{6, 0x0000000010002306ull}, {8, 0x0000000010002308ull}};

    for (size_t k = 0; k < sizeof builds / sizeof builds[0]; k++) {
        struct stim *stim = stim_new(builds[k].lanes, 7);
        const struct tfe_output_list *results;
        int setup, replies = 0;

        setup = stim_symbol(stim, TFE_MARKER_SKIP, 36, 8);
        for (unsigned target = 8; target < 16; target++)
            stim_read(stim, stim_start(stim, setup) + 20, (int)target, 33, target, 0);
        check(stim_build(stim) == 0, "identification run at LANES %d has model errors", builds[k].lanes);

        results = tfe_model_results(stim_model(stim));
        for (int r = 0; r + 1 < results->count; r += 2) {
            uint64_t header = results->line[r].data, data = results->line[r + 1].data;
            unsigned target = (unsigned)(header >> 12 & 15), status = (unsigned)(header >> 10 & 3);
            uint64_t expected = target == 8 ? builds[k].word : 0;

            replies++;
            check((header & 15) == TFE_CMD_READ && (header >> 4 & 63) == 33, "reply header %016llx",
                  (unsigned long long)header);
            check(status == (target == 8 ? TFE_STATUS_DONE : TFE_STATUS_FORMAT),
                  "LANES %d target %u: status %u", builds[k].lanes, target, status);
            check(data == expected, "LANES %d target %u: data %016llx, expected %016llx", builds[k].lanes,
                  target, (unsigned long long)data, (unsigned long long)expected);
        }
        check(replies == 8, "identification run at LANES %d gave %d replies", builds[k].lanes, replies);
        printf("  LANES %d: target 8 reads %016llx\n", builds[k].lanes,
               results->count ? (unsigned long long)results->line[1].data : 0ull);
        stim_free(stim);
    }
}

struct test {
    const char *name;
    void (*run)(void);
};

static const struct test tests[] = {
    {"arithmetic", test_arithmetic},
    {"example", test_example},
    {"r2", test_r2},
    {"r3", test_r3},
    {"leak", test_leak},
    {"pullin", test_pullin},
    {"identification", test_identification},
};

int main(int argc, char **argv)
{
    static const char *faults[] = {"none", "grid", "nco", "rhu", "sat", "cordic", "clamp", "id"};
    int expect_failure = 0;
    int passed = 0, failed = 0;
    int selected = 0;

    for (int a = 1; a < argc; a++) {
        if (strcmp(argv[a], "--expect-failure") == 0) {
            expect_failure = 1;
        } else if (strncmp(argv[a], "--fault=", 8) == 0) {
            int found = 0;
            for (int f = 0; f < (int)(sizeof faults / sizeof faults[0]); f++) {
                if (strcmp(argv[a] + 8, faults[f]) == 0) {
                    tfe_fault = f;
                    found = 1;
                }
            }
            if (!found) {
                fprintf(stderr, "unknown fault %s\n", argv[a] + 8);
                return 2;
            }
        } else {
            selected++;
        }
    }

    for (size_t t = 0; t < sizeof tests / sizeof tests[0]; t++) {
        int wanted = selected == 0;
        for (int a = 1; a < argc; a++)
            if (strcmp(argv[a], tests[t].name) == 0)
                wanted = 1;
        if (!wanted)
            continue;

        checks_failed = 0;
        printf("%s%s\n", tests[t].name, tfe_fault ? " (with a deliberate fault)" : "");
        tests[t].run();
        if ((checks_failed == 0) != expect_failure) {
            printf("PASS %s%s\n", tests[t].name, expect_failure ? ": the fault was caught" : "");
            passed++;
        } else {
            printf("FAIL %s%s\n", tests[t].name, expect_failure ? ": the fault was not caught" : "");
            failed++;
        }
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed || passed == 0 ? 1 : 0;
}
