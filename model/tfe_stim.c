/* Received-signal synthesis and ingress stream layout for the TFE cases */
#include <errno.h>
#include <math.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "tfe_stim.h"

struct air_user {
    int id;
    double delay;
    double doppler;
    double amplitude;
    double phase;
    int first_symbol;
    int last_symbol;
    int quiet;
    uint64_t data_seed;
    uint8_t replica[TFE_BODY];
};

struct symbol {
    unsigned marker;
    int cp;
    int length;
    int spacing;
    int fill;
    uint32_t sample;
    int start;
};

struct preamble {
    int user;
    int start;
};

struct packet {
    int at;
    int offset;
    int order;
    int reset;
    int gap;
    int spread;
    unsigned flags;
    int count;
    uint32_t words[65];
};

struct stim {
    int lanes;
    uint64_t seed;
    double noise;
    double bandwidth;
    int spread;

    struct air_user user[STIM_MAX_USERS];
    int users;
    struct symbol symbol[STIM_MAX_SYMBOLS];
    int symbols;
    int samples;
    struct preamble preamble[16];
    int preambles;

    struct packet *packet;
    int packets;
    int packet_size;

    struct tfe_beat *beat;
    int beat_count;
    struct tfe_model *model;
};

uint64_t stim_random(uint64_t *state)
{
    uint64_t z = (*state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

static double uniform(uint64_t *state)
{
    return (stim_random(state) >> 11) * (1.0 / 9007199254740992.0);
}

static double gaussian(uint64_t *state)
{
    double u = uniform(state), v = uniform(state);
    if (u < 1e-300)
        u = 1e-300;
    return sqrt(-2.0 * log(u)) * cos(2.0 * TFE_PI * v);
}

int32_t stim_freq_word(double hertz)
{
    return (int32_t)llround(hertz * 4294967296.0 / STIM_SAMPLE_RATE);
}

int stim_delay_word(double samples)
{
    return (int)lround(samples * 64.0);
}

struct stim *stim_new(int lanes, uint64_t seed)
{
    struct stim *stim = calloc(1, sizeof *stim);
    stim->lanes = lanes;
    stim->seed = seed;
    stim->noise = 2.0;
    stim->bandwidth = STIM_BANDWIDTH;
    return stim;
}

void stim_free(struct stim *stim)
{
    if (stim->model)
        tfe_model_free(stim->model);
    free(stim->packet);
    free(stim->beat);
    free(stim);
}

void stim_noise(struct stim *stim, double sigma)
{
    stim->noise = sigma;
}

void stim_bandwidth(struct stim *stim, double fraction)
{
    stim->bandwidth = fraction;
}

void stim_spread(struct stim *stim, int idle)
{
    stim->spread = idle;
}

/* Users */

int stim_user(struct stim *stim, int id, double delay, double doppler, double amplitude)
{
    struct air_user *user = &stim->user[stim->users];
    uint64_t state = stim->seed * 1000003u + (uint64_t)id * 7919u + 17u;

    if (stim->users == STIM_MAX_USERS) {
        fprintf(stderr, "too many users on the air\n");
        exit(2);
    }
    user->id = id;
    user->delay = delay;
    user->doppler = doppler;
    user->amplitude = amplitude;
    user->phase = 2.0 * TFE_PI * uniform(&state);
    user->first_symbol = 0;
    user->last_symbol = STIM_MAX_SYMBOLS;
    user->data_seed = stim_random(&state);
    for (int m = 0; m < TFE_BODY; m++)
        user->replica[m] = (uint8_t)(stim_random(&state) & 15);
    return stim->users++;
}

void stim_user_span(struct stim *stim, int user, int first_symbol, int last_symbol)
{
    stim->user[user].first_symbol = first_symbol;
    stim->user[user].last_symbol = last_symbol;
}

void stim_user_quiet(struct stim *stim, int user)
{
    stim->user[user].quiet = 1;
}

void stim_preamble(struct stim *stim, int user, int symbol, int offset)
{
    stim->preamble[stim->preambles].user = user;
    stim->preamble[stim->preambles].start = stim->symbol[symbol].start + offset;
    stim->preambles++;
}

const uint8_t *stim_replica_codes(const struct stim *stim, int user)
{
    return stim->user[user].replica;
}

/* Frame */

static int add_symbol(struct stim *stim, unsigned marker, int cp, int length, int spacing)
{
    struct symbol *symbol = &stim->symbol[stim->symbols];

    if (stim->symbols == STIM_MAX_SYMBOLS) {
        fprintf(stderr, "too many symbols\n");
        exit(2);
    }
    symbol->marker = marker;
    symbol->cp = cp;
    symbol->length = length;
    symbol->spacing = spacing;
    symbol->start = stim->samples;
    stim->samples += length;
    return stim->symbols++;
}

int stim_symbol(struct stim *stim, unsigned marker, int cp, int spacing)
{
    return add_symbol(stim, marker, cp, cp + TFE_BODY, spacing);
}

int stim_fill(struct stim *stim, unsigned marker, int length, uint32_t sample, int spacing)
{
    int s = add_symbol(stim, marker, 0, length, spacing);
    stim->symbol[s].fill = 1;
    stim->symbol[s].sample = sample;
    return s;
}

int stim_start(const struct stim *stim, int symbol)
{
    return stim->symbol[symbol].start;
}

int stim_samples(const struct stim *stim)
{
    return stim->samples;
}

/* Packets */

static struct packet *new_packet(struct stim *stim, int at, int offset)
{
    struct packet *packet;
    if (stim->packets == stim->packet_size) {
        stim->packet_size = stim->packet_size ? 2 * stim->packet_size : 256;
        stim->packet = realloc(stim->packet, stim->packet_size * sizeof stim->packet[0]);
    }
    packet = &stim->packet[stim->packets];
    memset(packet, 0, sizeof *packet);
    packet->at = at;
    packet->offset = offset < 1 ? 1 : offset;
    packet->order = stim->packets++;
    packet->spread = stim->spread;
    return packet;
}

void stim_packet(struct stim *stim, int at, int offset, const uint32_t *words, int count,
                 unsigned flags)
{
    struct packet *packet = new_packet(stim, at, offset);
    packet->count = count;
    packet->flags = flags;
    memcpy(packet->words, words, count * sizeof words[0]);
}

static uint32_t header(unsigned command, int id, uint32_t fields)
{
    return (command << 28) | ((uint32_t)(id & 63) << 22) | (fields & 0x3fffff);
}

void stim_replica(struct stim *stim, int at, int offset, int user)
{
    uint32_t words[65];
    const struct air_user *air = &stim->user[user];

    words[0] = header(TFE_CMD_REPLICA, air->id, 0);
    for (int w = 0; w < 64; w++) {
        words[1 + w] = 0;
        for (int i = 0; i < 8; i++)
            words[1 + w] |= (uint32_t)(air->replica[8 * w + i] & 15) << (4 * i);
    }
    stim_packet(stim, at, offset, words, 65, 0);
}

void stim_user_write(struct stim *stim, int at, int offset, int id, int active, int delay,
                     int32_t freq, unsigned flags)
{
    uint32_t words[3];
    words[0] = header(TFE_CMD_USER, id, active ? 1u << 21 : 0);
    words[1] = (uint32_t)delay & 0xffff;
    words[2] = (uint32_t)freq;
    stim_packet(stim, at, offset, words, 3, flags);
}

void stim_gains(struct stim *stim, int at, int offset, unsigned kp_t, unsigned ki_t,
                unsigned kp_f, unsigned ki_f)
{
    uint32_t words[2];
    words[0] = header(TFE_CMD_GAINS, 0, 0);
    words[1] = (kp_t & 255) | (ki_t & 255) << 8 | (kp_f & 255) << 16 | (ki_f & 255) << 24;
    stim_packet(stim, at, offset, words, 2, 0);
}

void stim_prach(struct stim *stim, int at, int offset, int id, int passes, int w0, int delay_offset,
                int32_t freq, unsigned flags)
{
    uint32_t words[3];
    words[0] = header(TFE_CMD_PRACH, id, (uint32_t)passes & 0x7f);
    words[1] = ((uint32_t)w0 & 0xffff) | ((uint32_t)delay_offset << 16);
    words[2] = (uint32_t)freq;
    stim_packet(stim, at, offset, words, 3, flags);
}

void stim_read(struct stim *stim, int at, int offset, int id, unsigned target, unsigned flags)
{
    uint32_t word = header(TFE_CMD_READ, id, target & 15);
    stim_packet(stim, at, offset, &word, 1, flags);
}

void stim_reset_gap(struct stim *stim, int at, int offset, int length, int gap)
{
    struct packet *packet = new_packet(stim, at, offset);
    packet->reset = length;
    packet->gap = gap;
}

void stim_reset(struct stim *stim, int at, int offset, int length)
{
    stim_reset_gap(stim, at, offset, length, 0);
}

/* Signal */

/* One user's transmitted sequence over the whole stream */
static void transmit(const struct stim *stim, const struct air_user *user, int8_t *xi, int8_t *xq)
{
    static const int8_t value[4] = {1, 3, -1, -3};

    memset(xi, 0, stim->samples);
    memset(xq, 0, stim->samples);
    for (int s = 0; s < stim->symbols; s++) {
        const struct symbol *symbol = &stim->symbol[s];
        int dmrs = symbol->marker >= TFE_MARKER_DMRS1 && symbol->marker <= TFE_MARKER_DMRS2_LONG;

        if (s < user->first_symbol || s >= user->last_symbol || symbol->fill)
            continue;
        if (!dmrs && user->quiet)
            continue;
        for (int k = symbol->start; k < symbol->start + symbol->length; k++) {
            unsigned code;
            if (dmrs) {
                code = user->replica[(k - symbol->start - symbol->cp + TFE_BODY) % TFE_BODY];
            } else {
                uint64_t state = user->data_seed ^ ((uint64_t)k * 0x2545f4914f6cdd1dull);
                code = (unsigned)(stim_random(&state) & 15);
            }
            xi[k] = value[code & 3];
            xq[k] = value[(code >> 2) & 3];
        }
    }

    for (int p = 0; p < stim->preambles; p++) {
        const struct preamble *preamble = &stim->preamble[p];
        if (&stim->user[preamble->user] != user)
            continue;
        for (int m = 0; m < TFE_BODY && preamble->start + m < stim->samples; m++) {
            unsigned code = user->replica[m];
            xi[preamble->start + m] = value[code & 3];
            xq[preamble->start + m] = value[(code >> 2) & 3];
        }
    }
}

/* Band-limited pulse: windowed sinc with its cutoff at the occupied band's edge */
static double pulse(double bandwidth, double t)
{
    double x = bandwidth * t;
    double sinc = fabs(x) < 1e-12 ? 1.0 : sin(TFE_PI * x) / (TFE_PI * x);
    if (fabs(t) >= STIM_PULSE_SPAN)
        return 0.0;
    return bandwidth * sinc * (0.5 + 0.5 * cos(TFE_PI * t / STIM_PULSE_SPAN));
}

static int16_t quantize(double x)
{
    long v = lround(x);
    if (v > 32767)
        v = 32767;
    if (v < -32768)
        v = -32768;
    return (int16_t)v;
}

static void synthesize(const struct stim *stim, uint32_t *samples)
{
    uint64_t noise_state = stim->seed ^ 0x5eed5eedull;
    double *yi = calloc(stim->samples, sizeof *yi);
    double *yq = calloc(stim->samples, sizeof *yq);
    int8_t *xi = malloc(stim->samples);
    int8_t *xq = malloc(stim->samples);

    for (int u = 0; u < stim->users; u++) {
        const struct air_user *user = &stim->user[u];
        long shift = (long)floor(user->delay);
        double fraction = user->delay - (double)shift;
        double weight[2 * STIM_PULSE_SPAN + 1];
        double step = 2.0 * TFE_PI * user->doppler / STIM_SAMPLE_RATE;

        /* received sample n sums x(n - shift - j) g(j - fraction) */
        for (int j = -STIM_PULSE_SPAN; j <= STIM_PULSE_SPAN; j++)
            weight[j + STIM_PULSE_SPAN] = pulse(stim->bandwidth, (double)j - fraction);

        transmit(stim, user, xi, xq);
        for (long n = 0; n < stim->samples; n++) {
            double si = 0.0, sq = 0.0, angle;
            for (int j = -STIM_PULSE_SPAN; j <= STIM_PULSE_SPAN; j++) {
                long k = n - shift - j;
                if (k < 0 || k >= stim->samples)
                    continue;
                si += weight[j + STIM_PULSE_SPAN] * xi[k];
                sq += weight[j + STIM_PULSE_SPAN] * xq[k];
            }
            angle = user->phase + step * (double)n;
            yi[n] += user->amplitude * (si * cos(angle) - sq * sin(angle));
            yq[n] += user->amplitude * (si * sin(angle) + sq * cos(angle));
        }
    }

    for (int s = 0, n = 0; n < stim->samples; n++) {
        while (s + 1 < stim->symbols && stim->symbol[s + 1].start <= n)
            s++;
        if (stim->symbol[s].fill) {
            samples[n] = stim->symbol[s].sample;
            continue;
        }
        if (stim->noise > 0.0) {
            yi[n] += stim->noise * gaussian(&noise_state);
            yq[n] += stim->noise * gaussian(&noise_state);
        }
        samples[n] = (uint16_t)quantize(yi[n]) | (uint32_t)(uint16_t)quantize(yq[n]) << 16;
    }
    free(yi);
    free(yq);
    free(xi);
    free(xq);
}

/* Beat layout */

static int compare_packets(const void *a, const void *b)
{
    const struct packet *x = a, *y = b;
    if (x->at != y->at)
        return x->at < y->at ? -1 : 1;
    if (x->offset != y->offset)
        return x->offset < y->offset ? -1 : 1;
    return x->order < y->order ? -1 : x->order > y->order;
}

struct event {
    int64_t cycle;
    int64_t length;
    struct tfe_beat beat;
};

static void spacing_of_samples(const struct stim *stim, int *spacing)
{
    for (int s = 0; s < stim->symbols; s++) {
        const struct symbol *symbol = &stim->symbol[s];
        for (int n = symbol->start; n < symbol->start + symbol->length; n++)
            spacing[n] = symbol->spacing;
    }

    /* every captured sample keeps the sample rate */
    for (int s = 0; s < stim->symbols; s++) {
        const struct symbol *symbol = &stim->symbol[s];
        int length = 0;
        if (symbol->marker >= TFE_MARKER_DMRS1 && symbol->marker <= TFE_MARKER_DMRS2_LONG)
            length = symbol->cp + TFE_BODY + TFE_GUARD;
        else if (symbol->marker == TFE_MARKER_PRACH)
            length = TFE_PRACH_LENGTH;
        for (int n = symbol->start; n < symbol->start + length + 1 && n < stim->samples; n++)
            spacing[n] = TFE_SAMPLE_CYCLES;
    }
}

int stim_build(struct stim *stim)
{
    uint32_t *samples = calloc(stim->samples + 1, sizeof *samples);
    int *spacing = calloc(stim->samples + 1, sizeof *spacing);
    int64_t *cycle = calloc(stim->samples + 1, sizeof *cycle);
    int events_size = stim->samples + 80 * stim->packets + 16;
    struct event *events = calloc(events_size, sizeof *events);
    int events_count = 0;
    int64_t cursor = 0, previous_end = 0, reset_slot_end = -1;
    int next_sample = 0;
    int errors = 0;

    synthesize(stim, samples);
    spacing_of_samples(stim, spacing);

    cycle[0] = 0;
    for (int n = 1; n < stim->samples; n++)
        cycle[n] = cycle[n - 1] + spacing[n];
    cycle[stim->samples] = (int64_t)1 << 62;

    qsort(stim->packet, stim->packets, sizeof stim->packet[0], compare_packets);

    /* packet beats fill the gaps between sample beats in order */
    for (int p = 0; p < stim->packets; p++) {
        const struct packet *packet = &stim->packet[p];
        int64_t earliest = cycle[packet->at] + packet->offset;
        int words = packet->reset ? 1 : packet->count;

        if (cursor < earliest)
            cursor = earliest;
        for (int w = 0; w < words; w++) {
            int64_t length = packet->reset ? packet->gap + packet->reset + 3 : 1;
            struct event *event;

            for (;;) {
                while (next_sample < stim->samples && cycle[next_sample] < cursor)
                    next_sample++;
                if (next_sample < stim->samples && cycle[next_sample] < cursor + length)
                    cursor = cycle[next_sample] + 1;
                else
                    break;
            }
            event = &events[events_count++];
            event->cycle = cursor;
            event->length = length;
            if (packet->reset) {
                event->beat.reset = 1;
                event->beat.idle = (unsigned)packet->reset;
                event->beat.repeat = (unsigned)packet->gap;
            } else {
                event->beat.data = packet->words[w];
                event->beat.tuser = 1;
                event->beat.last = w == words - 1 && !(packet->flags & STIM_OPEN);
                event->beat.flags = w == words - 1 ? packet->flags : 0;
            }
            cursor += length + (w + 1 < words ? packet->spread : 0);
        }
    }
    for (int n = 0; n < stim->samples; n++) {
        struct event *event = &events[events_count++];
        const struct symbol *symbol = NULL;
        for (int s = 0; s < stim->symbols; s++)
            if (stim->symbol[s].start == n)
                symbol = &stim->symbol[s];
        event->cycle = cycle[n];
        event->length = 1;
        event->beat.data = samples[n];
        event->beat.tuser = symbol ? (symbol->marker & 7) << 1 : 0;
    }

    /* merge by cycle; a reset line holds for its length, then ready returns */
    {
        int a = 0, b = events_count - stim->samples;
        int packet_events = b;
        struct event *merged = calloc(events_count, sizeof *merged);
        int m = 0;
        while (a < packet_events || b < events_count) {
            if (b >= events_count || (a < packet_events && events[a].cycle < events[b].cycle))
                merged[m++] = events[a++];
            else
                merged[m++] = events[b++];
        }
        free(events);
        events = merged;
    }

    stim->beat = calloc(events_count, sizeof *stim->beat);
    stim->beat_count = 0;
    for (int e = 0; e < events_count; e++) {
        struct event *event = &events[e];
        struct tfe_beat *beat = &stim->beat[stim->beat_count++];
        int64_t idle = event->cycle - previous_end;

        *beat = event->beat;
        if (event->beat.reset) {
            /* a reset line has no idle count, so it starts its gap after the previous line ends */
            previous_end += event->beat.repeat + event->beat.idle;
            reset_slot_end = event->cycle + event->length;
            continue;
        }
        if (event->cycle == reset_slot_end)
            idle = 0;
        if (idle < 0 || idle > 0xffff) {
            fprintf(stderr, "idle of %lld cycles at beat %d cannot be written\n", (long long)idle, e);
            errors++;
            idle = idle < 0 ? 0 : 0xffff;
        }
        beat->idle = (unsigned)idle;
        previous_end = event->cycle + 1;
    }
    free(events);
    free(samples);
    free(spacing);
    free(cycle);

    stim->model = tfe_model_new(stim->lanes);
    if (getenv("TFE_LOG"))
        tfe_model_log(stim->model, stderr);
    for (int b = 0; b < stim->beat_count; b++)
        errors += tfe_model_beat(stim->model, &stim->beat[b]);
    errors += tfe_model_finish(stim->model);
    return errors;
}

struct tfe_model *stim_model(struct stim *stim)
{
    return stim->model;
}

int stim_beats(const struct stim *stim, const struct tfe_beat **beats)
{
    *beats = stim->beat;
    return stim->beat_count;
}

/* Files */

static void write_line(FILE *file, const struct tfe_output *line)
{
    uint64_t high = (uint64_t)line->tuser | (uint64_t)line->tlast << 1 |
                    (uint64_t)line->dont_care << 2 | (uint64_t)line->marker << 3;
    if (line->marker) {
        fprintf(file, "08%016llx\n", 0ull);
        return;
    }
    if (line->alternative) {
        high |= (uint64_t)line->alternative << 4 | (uint64_t)line->point << 8;
        fprintf(file, "%04llx%016llx\n", (unsigned long long)high, (unsigned long long)line->data);
        return;
    }
    fprintf(file, "%02llx%016llx\n", (unsigned long long)high, (unsigned long long)line->data);
}

static int write_outputs(const char *path, const struct tfe_output_list *list, int updates)
{
    FILE *file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }
    for (int i = 0; i < list->count; i++) {
        struct tfe_output line = list->line[i];
        if (updates) {
            line.tuser = 0;
            line.tlast = 0;
        }
        write_line(file, &line);
    }
    fclose(file);
    return 0;
}

/* Plain samples that follow beat b back to back and equal it, which one line can carry */
static unsigned repeats_after(const struct stim *stim, int b)
{
    const struct tfe_beat *first = &stim->beat[b];
    unsigned count = 0;

    if (first->reset || first->tuser != 0)
        return 0;
    while (count < TFE_REPEAT_MAX && b + 1 + (int)count < stim->beat_count) {
        const struct tfe_beat *next = &stim->beat[b + 1 + (int)count];
        if (next->reset || next->tuser != 0 || next->idle != 0 || next->data != first->data ||
            next->last != first->last)
            break;
        count++;
    }
    return count;
}

int stim_write(const struct stim *stim, const char *directory, const char *description)
{
    char path[1024];
    FILE *file;
    int lines = 0;
    const struct tfe_output_list *updates = tfe_model_updates(stim->model);
    const struct tfe_output_list *results = tfe_model_results(stim->model);

    if (mkdir(directory, 0755) != 0 && errno != EEXIST) {
        perror(directory);
        return 1;
    }

    snprintf(path, sizeof path, "%s/stim.hex", directory);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }
    for (int b = 0; b < stim->beat_count; b++) {
        struct tfe_beat beat = stim->beat[b];
        if (!beat.reset) {
            beat.repeat = repeats_after(stim, b);
            b += (int)beat.repeat;
        }
        fprintf(file, "%016llx\n", (unsigned long long)tfe_beat_encode(&beat));
        lines++;
    }
    fclose(file);

    snprintf(path, sizeof path, "%s/upd.hex", directory);
    if (write_outputs(path, updates, 1))
        return 1;
    snprintf(path, sizeof path, "%s/res.hex", directory);
    if (write_outputs(path, results, 0))
        return 1;

    snprintf(path, sizeof path, "%s/count.hex", directory);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }
    fprintf(file, "%x\n%x\n%x\n", lines, updates->count, results->count);
    fclose(file);

    snprintf(path, sizeof path, "%s/case.txt", directory);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        return 1;
    }
    fprintf(file, "Generated by model/tfe_gen (make -C model cases); do not edit.\n");
    fprintf(file, "LANES %d, %d ingress beats, %d samples, %lld cycles at the model's count.\n",
            stim->lanes, stim->beat_count, stim->samples,
            (long long)tfe_model_cycle(stim->model));
    fprintf(file, "%s", description);
    fclose(file);
    return 0;
}
