/* Datapath arithmetic of the TFE, in the order the hardware does it */
#include <math.h>
#include <string.h>

#include "tfe_model.h"

int tfe_fault = TFE_FAULT_NONE;

static const int taps[4][4] = {
    {0, 256, 0, 0},
    {-14, 210, 70, -10},
    {-16, 144, 144, -16},
    {-10, 70, 210, -14},
};

static const int32_t cordic_angle[16] = {
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
};

int64_t tfe_rhu(int64_t x, int s)
{
    if (s <= 0)
        return x;
    if (tfe_fault == TFE_FAULT_RHU && x < 0)
        return -((-x + ((int64_t)1 << (s - 1))) >> s);
    return (x + ((int64_t)1 << (s - 1))) >> s;
}

int64_t tfe_sat(int64_t x, int bits)
{
    int64_t high = ((int64_t)1 << (bits - 1)) - 1;
    int64_t low = -((int64_t)1 << (bits - 1));
    if (x > high)
        return high;
    if (x < low)
        return low;
    return x;
}

static int64_t wrap(int64_t x, int bits)
{
    uint64_t mask = ((uint64_t)1 << bits) - 1;
    uint64_t sign = (uint64_t)1 << (bits - 1);
    uint64_t v = (uint64_t)x & mask;
    return (int64_t)(v ^ sign) - (int64_t)sign;
}

int tfe_bitlength(uint64_t x)
{
    int n = 0;
    while (x) {
        n++;
        x >>= 1;
    }
    return n;
}

/* Quarter-wave table */

static int sine_table[256];
static int sine_ready;

int tfe_sine_table(int i)
{
    if (!sine_ready) {
        for (int k = 0; k < 256; k++)
            sine_table[k] = (int)lround(2047.0 * sin(2.0 * TFE_PI * (k + 0.5) / 1024.0));
        sine_ready = 1;
    }
    return sine_table[i & 255];
}

void tfe_sincos(uint32_t phi, int *sine, int *cosine)
{
    unsigned a = phi >> 22;
    unsigned q = (a >> 8) & 3;
    unsigned i = a & 255;
    int t = tfe_sine_table(i);
    int u = tfe_sine_table(255 - i);

    switch (q) {
    case 0:
        *sine = t;
        *cosine = u;
        break;
    case 1:
        *sine = u;
        *cosine = -t;
        break;
    case 2:
        *sine = -t;
        *cosine = -u;
        break;
    default:
        *sine = -u;
        *cosine = t;
        break;
    }
}

int32_t tfe_cordic(int64_t zi, int64_t zq)
{
    int64_t x, y, t;

    if (zi == 0 && zq == 0)
        return 0;

    if (zi >= 0) {
        x = zi;
        y = zq;
        t = 0;
    } else if (zq >= 0 || tfe_fault == TFE_FAULT_CORDIC) {
        x = zq;
        y = -zi;
        t = 16384;
    } else {
        x = -zq;
        y = zi;
        t = -16384;
    }

    for (int i = 0; i < 16; i++) {
        int64_t xs = x >> i;
        int64_t ys = y >> i;
        if (y >= 0) {
            x = x + ys;
            y = y - xs;
            t = t + cordic_angle[i];
        } else {
            x = x - ys;
            y = y + xs;
            t = t - cordic_angle[i];
        }
    }
    return (int32_t)t;
}

/* State word packing */

static void put_bits(uint64_t word[4], int low, int width, uint64_t value)
{
    for (int b = 0; b < width; b++) {
        int bit = low + b;
        uint64_t mask = (uint64_t)1 << (bit & 63);
        if ((value >> b) & 1)
            word[bit >> 6] |= mask;
        else
            word[bit >> 6] &= ~mask;
    }
}

static uint64_t get_bits(const uint64_t word[4], int low, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; b++) {
        int bit = low + b;
        value |= ((word[bit >> 6] >> (bit & 63)) & 1) << b;
    }
    return value;
}

static int64_t sign_extend(uint64_t value, int width)
{
    return wrap((int64_t)value, width);
}

void tfe_state_pack(const struct tfe_state *state, uint64_t word[4])
{
    memset(word, 0, 4 * sizeof word[0]);
    put_bits(word, 0, 32, state->phase);
    put_bits(word, 32, 32, state->stamp);
    put_bits(word, 64, 32, (uint32_t)state->freq);
    put_bits(word, 96, 16, (uint64_t)state->delay);
    put_bits(word, 112, 24, (uint64_t)state->acc_t);
    put_bits(word, 136, 32, (uint32_t)state->acc_f);
    put_bits(word, 168, 30, (uint64_t)state->prompt_i);
    put_bits(word, 198, 30, (uint64_t)state->prompt_q);
    put_bits(word, 228, 1, state->cp_long ? 1 : 0);
}

void tfe_state_unpack(const uint64_t word[4], struct tfe_state *state)
{
    state->phase = (uint32_t)get_bits(word, 0, 32);
    state->stamp = (uint32_t)get_bits(word, 32, 32);
    state->freq = (int32_t)sign_extend(get_bits(word, 64, 32), 32);
    state->delay = (int32_t)sign_extend(get_bits(word, 96, 16), 16);
    state->acc_t = (int32_t)sign_extend(get_bits(word, 112, 24), 24);
    state->acc_f = (int32_t)sign_extend(get_bits(word, 136, 32), 32);
    state->prompt_i = (int32_t)sign_extend(get_bits(word, 168, 30), 30);
    state->prompt_q = (int32_t)sign_extend(get_bits(word, 198, 30), 30);
    state->cp_long = (int)get_bits(word, 228, 1);
}

/* Grid */

static int floor_div4(int x)
{
    return x >= 0 ? x / 4 : -((-x + 3) / 4);
}

void tfe_dmrs_grid(int lanes, int delay, int cp, struct tfe_grid *grid)
{
    int centre = lanes / 2;
    int h0;

    if (tfe_fault == TFE_FAULT_GRID)
        h0 = 4 * (delay >= 0 ? delay / 64 : -((-delay + 63) / 64));
    else
        h0 = (int)tfe_rhu(delay, 4) - centre;

    grid->n0 = floor_div4(h0);
    grid->p0 = h0 - 4 * grid->n0;
    grid->clipped = 0;
    if (grid->n0 < 1 - cp) {
        grid->n0 = 1 - cp;
        grid->clipped = 1;
    } else if (grid->n0 > 11) {
        grid->n0 = 11;
        grid->clipped = 1;
    }
    grid->h0 = 4 * grid->n0 + grid->p0;
    grid->a0 = cp + grid->n0 - 1;
}

void tfe_prach_grid(int h0, struct tfe_grid *grid)
{
    grid->h0 = h0;
    grid->n0 = floor_div4(h0);
    grid->p0 = h0 - 4 * grid->n0;
    grid->clipped = 0;
    grid->a0 = grid->n0 - 1;
}

/* Derotator, interpolators and lanes */

void tfe_derotate(const uint32_t *capture, int a0, uint32_t phi0, int32_t freq,
                  int16_t yi[TFE_WINDOW], int16_t yq[TFE_WINDOW])
{
    uint32_t phi = phi0;

    for (int j = 0; j < TFE_WINDOW; j++) {
        uint32_t sample = capture[a0 + j];
        int64_t xi = (int16_t)(sample & 0xffff);
        int64_t xq = (int16_t)(sample >> 16);
        int sine, cosine;

        tfe_sincos(phi, &sine, &cosine);
        yi[j] = (int16_t)tfe_sat(tfe_rhu(xi * cosine + xq * sine, 11), 16);
        yq[j] = (int16_t)tfe_sat(tfe_rhu(xq * cosine - xi * sine, 11), 16);
        phi += (uint32_t)freq;
    }
}

int16_t tfe_interpolate(int p, const int16_t *y)
{
    int64_t sum = 0;
    for (int t = 0; t < 4; t++)
        sum += (int64_t)taps[p][t] * y[t];
    if (tfe_fault == TFE_FAULT_SAT)
        return (int16_t)wrap(tfe_rhu(sum, 8), 16);
    return (int16_t)tfe_sat(tfe_rhu(sum, 8), 16);
}

static int replica_value(unsigned code)
{
    static const int value[4] = {1, 3, -1, -3};
    return value[code & 3];
}

void tfe_correlate(int lanes, const uint32_t *capture, const struct tfe_grid *grid,
                   uint32_t phi0, int32_t freq, const uint8_t replica[TFE_BODY],
                   struct tfe_lanes *out)
{
    int16_t yi[TFE_WINDOW], yq[TFE_WINDOW];
    static int16_t zi[4][TFE_WINDOW - 3], zq[4][TFE_WINDOW - 3];

    tfe_derotate(capture, grid->a0, phi0, freq, yi, yq);
    for (int p = 0; p < 4; p++) {
        for (int m = 0; m < TFE_WINDOW - 3; m++) {
            zi[p][m] = tfe_interpolate(p, &yi[m]);
            zq[p][m] = tfe_interpolate(p, &yq[m]);
        }
    }

    out->lanes = lanes;
    out->peak = 0;
    for (int k = 0; k < lanes; k++) {
        int pk = (grid->p0 + k) % 4;
        int sk = (grid->p0 + k) / 4;
        int64_t ci = 0, cq = 0;

        for (int m = 0; m < TFE_BODY; m++) {
            int64_t ri = replica_value(replica[m]);
            int64_t rq = replica_value(replica[m] >> 2);
            int64_t i = zi[pk][sk + m];
            int64_t q = zq[pk][sk + m];
            ci = tfe_sat(ci + i * ri + q * rq, 30);
            cq = tfe_sat(cq + q * ri - i * rq, 30);
        }
        out->ci[k] = ci;
        out->cq[k] = cq;
        out->power[k] = (uint64_t)(ci * ci) + (uint64_t)(cq * cq);
        if (out->power[k] > out->power[out->peak])
            out->peak = k;
    }
}

/* Discriminator */

int tfe_delta(uint64_t early, uint64_t late)
{
    __int128 s = (__int128)early + late;
    __int128 num, den, q;

    if (s == 0)
        return 0;
    num = 2 * TFE_EARLY_LATE_SCALE * ((__int128)late - (__int128)early) + s;
    den = 2 * s;
    q = num / den;
    if (num % den != 0 && num < 0)
        q -= 1;
    return (int)q;
}

static int64_t floor_div(int64_t num, int64_t den)
{
    int64_t q = num / den;
    if (num % den != 0 && ((num < 0) != (den < 0)))
        q -= 1;
    return q;
}

int32_t tfe_frequency_error(int64_t ai, int64_t aq, int64_t bi, int64_t bq, uint32_t dn,
                            int32_t *dphi)
{
    int64_t largest = 0;
    int64_t values[4] = {ai, aq, bi, bq};
    int s;
    int64_t zi, zq;
    int32_t angle;

    for (int k = 0; k < 4; k++) {
        int64_t v = values[k] < 0 ? -values[k] : values[k];
        if (v > largest)
            largest = v;
    }
    s = tfe_bitlength((uint64_t)largest) - 15;
    if (s < 0)
        s = 0;
    ai = tfe_rhu(ai, s);
    aq = tfe_rhu(aq, s);
    bi = tfe_rhu(bi, s);
    bq = tfe_rhu(bq, s);

    zi = ai * bi + aq * bq;
    zq = aq * bi - ai * bq;
    angle = tfe_cordic(zi, zq);
    if (dphi)
        *dphi = angle;
    return (int32_t)tfe_sat(floor_div(3750 * (int64_t)angle + 8 * (int64_t)dn, 16 * (int64_t)dn), 16);
}

/* Loop filter */

void tfe_loop_filter(struct tfe_state *state, uint32_t gains, int32_t e_t, int32_t e_f,
                     int freq_valid)
{
    int64_t kp_t = gains & 0xff;
    int64_t ki_t = (gains >> 8) & 0xff;
    int64_t kp_f = (gains >> 16) & 0xff;
    int64_t ki_f = (gains >> 24) & 0xff;

    state->acc_t = (int32_t)tfe_sat(state->acc_t + ki_t * e_t, 24);
    state->delay = (int32_t)tfe_sat(state->delay + tfe_rhu(kp_t * e_t + state->acc_t, 8), 16);

    if (freq_valid) {
        int64_t error = 280 * (int64_t)e_f;
        state->acc_f = (int32_t)tfe_sat(state->acc_f + tfe_rhu(ki_f * error, 8), 32);
        state->freq = (int32_t)tfe_sat(state->freq + tfe_rhu(kp_f * error, 8) + state->acc_f, 32);
    }
}
